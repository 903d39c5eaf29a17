# Layout from the synthesized netlist to a placed design, one checkpoint a stage

FLOW_BUILD ?= build/flow
NETLIST    ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/synth/maardu_ecmp.v)
FUNC_SDC   ?= constraints/func.sdc
PLACED_DEF := $(FLOW_BUILD)/6_place.def
PLACED_PNG := $(FLOW_BUILD)/pictures/6_place.png
export FLOW_BUILD NETLIST FUNC_SDC

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_pdn 5_scan 6_place 7_cts 8_grt 9_route 10_setup 10_recover 11_hold_fast 11_hold_fast_again 11_hold_typical 12_final

.PHONY: place cts grt route hold setup final congestion-picture power-sources floorplan check-floorplan check-floorplan-wrong \
        check-floorplan-routed check-floorplan-notch-wire clean-flow readme-picture final-timing FORCE

place: $(PLACED_DEF) $(PLACED_PNG)
floorplan: $(FLOW_BUILD)/4_pdn.odb
cts: $(FLOW_BUILD)/7_cts.odb
grt: $(FLOW_BUILD)/8_grt.odb
route: $(FLOW_BUILD)/9_route.odb
setup: $(FLOW_BUILD)/10_setup.odb
hold: $(FLOW_BUILD)/11_hold_typical.odb
final: $(FLOW_BUILD)/final.odb


# Each stage reruns only when the content of its script, the settings or its input
# checkpoint changes; the stamps' dates move only then.
STAGE_STAMPS := $(FLOW_BUILD)/stamps

$(STAGE_STAMPS)/1_floorplan.sum: $(NETLIST)
$(STAGE_STAMPS)/1_floorplan.sum: STAMP_INPUTS = $(NETLIST)
$(STAGE_STAMPS)/2_macros.sum: $(FLOW_BUILD)/1_floorplan.odb
$(STAGE_STAMPS)/2_macros.sum: STAMP_INPUTS = $(FLOW_BUILD)/1_floorplan.def
$(STAGE_STAMPS)/3_pins.sum: $(FLOW_BUILD)/2_macros.odb
$(STAGE_STAMPS)/3_pins.sum: STAMP_INPUTS = $(FLOW_BUILD)/2_macros.def
$(STAGE_STAMPS)/4_pdn.sum: $(FLOW_BUILD)/3_pins.odb
$(STAGE_STAMPS)/4_pdn.sum: STAMP_INPUTS = $(FLOW_BUILD)/3_pins.def
$(STAGE_STAMPS)/5_scan.sum: $(FLOW_BUILD)/4_pdn.odb
$(STAGE_STAMPS)/5_scan.sum: STAMP_INPUTS = $(FLOW_BUILD)/4_pdn.def
$(STAGE_STAMPS)/6_place.sum: $(FLOW_BUILD)/5_scan.odb
$(STAGE_STAMPS)/6_place.sum: STAMP_INPUTS = $(FLOW_BUILD)/5_scan.def flow/scan_chains.tcl flow/scan_enable_tree.tcl $(wildcard constraints/*.sdc) $(PNR_HOOKS)

$(STAGE_STAMPS)/7_cts.sum: $(FLOW_BUILD)/6_place.odb
$(STAGE_STAMPS)/7_cts.sum: STAMP_INPUTS = flow/settings_route.tcl flow/scan_reorder.tcl $(FLOW_BUILD)/6_place.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)

$(STAGE_STAMPS)/8_grt.sum: $(FLOW_BUILD)/7_cts.odb
$(STAGE_STAMPS)/8_grt.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/7_cts.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/9_route.sum: $(FLOW_BUILD)/8_grt.odb
$(STAGE_STAMPS)/9_route.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/8_grt.def $(FLOW_BUILD)/8_grt.guide $(PNR_HOOKS)
$(STAGE_STAMPS)/10_setup.sum: $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/10_setup.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt flow/eco_route.tcl $(FLOW_BUILD)/9_route.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/10_recover.sum: $(FLOW_BUILD)/10_setup.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/10_recover.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt flow/eco_route.tcl flow/downsize.tcl $(FLOW_BUILD)/10_setup.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/11_hold_fast.sum: $(FLOW_BUILD)/10_recover.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/11_hold_fast.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt flow/eco_route.tcl flow/hold_repair.tcl $(FLOW_BUILD)/10_recover.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/11_hold_fast_again.sum: $(FLOW_BUILD)/11_hold_fast.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/11_hold_fast_again.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt flow/eco_route.tcl flow/hold_repair.tcl $(FLOW_BUILD)/11_hold_fast.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/11_hold_typical.sum: $(FLOW_BUILD)/11_hold_fast_again.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/11_hold_typical.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt flow/eco_route.tcl flow/hold_repair.tcl $(FLOW_BUILD)/11_hold_fast_again.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)
$(STAGE_STAMPS)/12_final.sum: $(FLOW_BUILD)/11_hold_typical.odb $(FLOW_BUILD)/9_route_reference.txt
$(STAGE_STAMPS)/12_final.sum: STAMP_INPUTS = flow/settings_route.tcl $(FLOW_BUILD)/9_route_reference.txt $(FLOW_BUILD)/11_hold_typical.def $(wildcard constraints/*.sdc) $(PNR_HOOKS)

$(STAGE_STAMPS)/%.sum: FORCE
	@mkdir -p $(STAGE_STAMPS)
	@sha256sum flow/$*.tcl flow/settings.tcl $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/%.odb: $(STAGE_STAMPS)/%.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) -no_init -exit flow/$*.tcl > $(FLOW_BUILD)/logs/$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$*.log; exit 1; }

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# Parasitics of a routed stage by the open extractor, which reads them as sign-off does
$(STAGE_STAMPS)/extract.sum: STAMP_INPUTS = flow/settings_route.tcl
extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(OPENROAD) -no_init -exit flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb $(STAGE_STAMPS)/extract.sum
	$(call extract,$(FLOW_BUILD)/$*.def,$@,$(FLOW_BUILD)/logs/extract_$*.log)

# The register nearest the mean clock arrival at every corner, from which the routed stages
# count the port budgets, as sign-off does
ARRIVALS = $(FLOW_BUILD)/arrivals
$(FLOW_BUILD)/9_route_reference.txt: $(FLOW_BUILD)/9_route.spef flow/clock_arrivals.tcl scripts/reference_register.py
	FLOW_CORNER=ss $(PNR) -no_init -exit flow/clock_arrivals.tcl > $(FLOW_BUILD)/logs/arrivals_ss.log 2>&1 & slow=$$!; \
	FLOW_CORNER=tt $(PNR) -no_init -exit flow/clock_arrivals.tcl > $(FLOW_BUILD)/logs/arrivals_tt.log 2>&1 & typical=$$!; \
	FLOW_CORNER=ff $(PNR) -no_init -exit flow/clock_arrivals.tcl > $(FLOW_BUILD)/logs/arrivals_ff.log 2>&1 & fast=$$!; \
	wait $$slow && wait $$typical && wait $$fast || { tail -5 $(FLOW_BUILD)/logs/arrivals_??.log; exit 1; }
	python3 scripts/reference_register.py $(foreach corner,ss tt ff,--corner $(corner) $(ARRIVALS)/$(corner).txt $(ARRIVALS)/$(corner)_latency.txt) $@

$(FLOW_BUILD)/10_setup.odb: $(FLOW_BUILD)/9_route.spef $(FLOW_BUILD)/9_route_reference.txt
$(FLOW_BUILD)/10_recover.odb: $(FLOW_BUILD)/10_setup.spef
$(FLOW_BUILD)/11_hold_fast.odb: $(FLOW_BUILD)/10_recover.spef
$(FLOW_BUILD)/11_hold_fast_again.odb: $(FLOW_BUILD)/11_hold_fast.spef
$(FLOW_BUILD)/11_hold_typical.odb: $(FLOW_BUILD)/11_hold_fast_again.spef

# The last stage writes the final database, DEF and netlist under fixed names. Its parasitics
# and timing follow apart, since the GDS, the routed checks and the proof need neither.
$(FLOW_BUILD)/final.odb: $(STAGE_STAMPS)/12_final.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR) -no_init -exit flow/12_final.tcl > $(FLOW_BUILD)/logs/12_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/12_final.log; exit 1; }
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# Final timing at SS, TT and FF, one session for each, side by side
FINAL_TIMING := $(FLOW_BUILD)/reports/12_final.txt $(FLOW_BUILD)/reports/12_final_tt.txt $(FLOW_BUILD)/reports/12_final_ff.txt
final_corner  = FLOW_CORNER=$(1) $(OPENROAD) -no_init -exit flow/12_final_corner.tcl > $(FLOW_BUILD)/logs/12_final_$(1).log 2>&1

final-timing: $(FINAL_TIMING)

$(FINAL_TIMING) &: $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/9_route_reference.txt flow/12_final_corner.tcl flow/settings.tcl \
                 flow/settings_route.tcl
	$(call final_corner,ss) & slow=$$!; \
	$(call final_corner,tt) & typical=$$!; \
	$(call final_corner,ff) & fast=$$!; \
	wait $$slow && wait $$typical && wait $$fast || { tail -5 $(FLOW_BUILD)/logs/12_final_??.log; exit 1; }

# The viewer waits at its prompt after an error, so the picture has a time limit.
$(FLOW_BUILD)/pictures/%.png: $(FLOW_BUILD)/%.def scripts/layout_picture.tcl
	@mkdir -p $(FLOW_BUILD)/pictures
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 \
	  $(OPENROAD) -gui -no_init -no_splash scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/picture_$*.log; exit 1; }

# Floorplan check on the placed design, and once on a settings file that breaks the plan
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-wrong: $(PLACED_DEF)
	@if CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-wrong: the check passed a wrong input"; exit 1; \
	else echo "check-floorplan-wrong: the check failed, as it must"; fi

# The same check on the routed layout, and once on a copy with a wire drawn in the notch
ROUTED_DEF := $(FLOW_BUILD)/final.def
NOTCH_WIRE_DEF := build/checks/cases/notch_wire.def

check-floorplan-routed:
	CHECK_DEF=$(ROUTED_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-notch-wire:
	@mkdir -p $(dir $(NOTCH_WIRE_DEF))
	python3 tests/cases/notch_wire.py $(ROUTED_DEF) $(NOTCH_WIRE_DEF)
	@CHECK_DEF=$(NOTCH_WIRE_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(NOTCH_WIRE_DEF:.def=.log) 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  notch-empty .*nets with wires 1' $(NOTCH_WIRE_DEF:.def=.log); then \
	  echo "check-floorplan-notch-wire: the check failed on the wire in the notch, as it must"; \
	else echo "check-floorplan-notch-wire: the check did not fail on the wire in the notch"; tail -5 $(NOTCH_WIRE_DEF:.def=.log); exit 1; fi

clean-flow:
	rm -rf $(FLOW_BUILD)

# Global routing overflow over the floorplan, from the router's report of the final global route
CONGESTION_PNG := $(FLOW_BUILD)/pictures/8_grt_congestion.png
congestion-picture: $(CONGESTION_PNG)
$(CONGESTION_PNG): $(FLOW_BUILD)/8_grt.odb scripts/congestion_picture.py
	@mkdir -p $(FLOW_BUILD)/pictures
	python3 scripts/congestion_picture.py $(FLOW_BUILD)/reports/8_grt_congestion.rpt $(FLOW_BUILD)/8_grt.def $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Feed points of the sign-off IR drop run, committed with this rule as their generator
power-sources: $(FLOW_BUILD)/4_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW_BUILD)/4_pdn.def signoff/power_sources.toml

# The README's pictures of the routed design and of its global route's congestion, committed
# with these rules as their generators
README_PICTURE    := doc/routed_layout.png
CONGESTION_PICTURE := doc/global_route_congestion.png

readme-picture: $(FLOW_BUILD)/pictures/final.png $(CONGESTION_PNG)
	convert $(FLOW_BUILD)/pictures/final.png -resize 360x $(README_PICTURE)
	convert $(CONGESTION_PNG) -resize 360x $(CONGESTION_PICTURE)
