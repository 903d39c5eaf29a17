# Maardu-ECMP: RTL to GDS, checks and sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/simulation_checks.mk
include tools/eqcheck.mk
include flow/flow.mk
include tools/gds.mk
include scripts/timing_checks.mk
include scripts/latency.mk
include tools/handoff.mk
include scripts/handoff.mk
include tests/locator_bench.mk
include tests/access_bench.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/maardu_ecmp.toml
# Cores of a whole sign-off run, pinned so that runs repeat
SIGNOFF_JOBS   ?= 8
# --record on the run that makes a release writes runs/signoff.csv
SIGNOFF_FLAGS  ?=
BENCH_FILES    := tb/ecmp_model_pkg.sv tb/ecmp_driver_pkg.sv tb/ecmp_bench.sv

# Cores of the sign-off calls below; empty takes every core
BENCH_JOBS     ?=
EARLY_JOBS     ?=
ROUTING_JOBS   ?=
ROUTED_JOBS    ?=
signoff_jobs    = $(if $(1),-j $(1))

.PHONY: help test unit bench lanes hold-bench hold-bench-wrong early layout routed-checks own-checks hold-buffers signoff release

help:
	@echo "make synth            synthesis of the full design"
	@echo "make place            floorplan, macros, pins, power grid, scan swap and placement"
	@echo "make layout           placement, clock tree, routing, fill, final netlist, parasitics and GDS"
	@echo "make final            placement, clock tree, routing, repair, fill and final netlist"
	@echo "make final-timing     final parasitics and timing at SS, TT and FF"
	@echo "make unit             unit testbenches in the simulator"
	@echo "make bench            sign-off lock, design, bench, mutant and coverage checks"
	@echo "make lanes            the project's own testbench runs at LANES = 2 and 3"
	@echo "make hold-bench       the word hold bench; hold-bench-wrong: each bank group's hold stuck empty"
	@echo "make locator-bench    locator reset, block priority and IPv4 fragment bits; locator-bench-wrong: planted faults"
	@echo "make access-bench     rotation slots and the word hold after a drain; access-bench-wrong: planted faults"
	@echo "make early            sign-off early checks on the placed design"
	@echo "make check-floorplan  the placed design against the floorplan plan"
	@echo "make routed-checks    sign-off checks on the routed design that CI runs"
	@echo "make own-checks       the project's own checks on the final layout and netlist, unit and lane runs"
	@echo "make handoff          hand-off views of the final layout in build/handoff"
	@echo "make check-views      the hand-off views agree on ports and pins"
	@echo "make check-shift-sdc  the hand-off shift SDC clocks and constrains every register in OpenSTA"
	@echo "make signoff          the layout, the own checks and the whole sign-off run"
	@echo "make release          the release run on the built layout, into build/signoff-release"
	@echo "make test             everything that CI runs"

# Unit testbenches
UNIT_TESTS := lane bank_group group_copy crossbar config_engine reset_tree
UNIT_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/asap7_icg.sv

unit:
	@mkdir -p build/unit
	@failed=0; \
	for name in $(UNIT_TESTS); do \
	  $(call simulate,$${name}_tb,$(UNIT_MODELS) $(filter-out rtl/maardu_ecmp.sv,$(DESIGN_FILES)) tb/unit/$${name}_tb.sv,$(call sim_seed,1),build/unit/$$name.log); \
	  status=$$?; last=$$(tail -1 build/unit/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ]; then echo "unit $$name: pass"; \
	  else echo "unit $$name: FAIL ($$last)"; failed=1; fi; \
	done; exit $$failed

# Sign-off function checks on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage $(call signoff_jobs,$(BENCH_JOBS)) --out build/signoff-bench

# The project's own runs at other lane counts
lanes:
	@mkdir -p build/lanes
	@failed=0; \
	for lanes in 2 3; do \
	  $(call simulate,maardu_ecmp_lanes_tb,$(UNIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tb/lanes/maardu_ecmp_lanes_tb.sv,$(call sim_parameter,LANES=$$lanes) +test=random,build/lanes/lanes$$lanes.log); \
	  status=$$?; last=$$(tail -1 build/lanes/lanes$$lanes.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "lanes $$lanes: pass"; \
	  else echo "lanes $$lanes: FAIL ($$last)"; failed=1; fi; \
	done; exit $$failed

# Word hold bench, and the same bench with each bank group's hold valid flop stuck at 0,
# which must fail it
HOLD_FILES := $(UNIT_MODELS) $(DESIGN_FILES) tb/ecmp_model_pkg.sv tb/ecmp_driver_pkg.sv tb/hold/maardu_ecmp_hold_tb.sv

hold-bench:
	@mkdir -p build/hold
	@$(call simulate,maardu_ecmp_hold_tb,$(HOLD_FILES),+seed=1,build/hold/hold.log); \
	status=$$?; last=$$(tail -1 build/hold/hold.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "hold-bench: pass"; \
	else echo "hold-bench: FAIL ($$last)"; exit 1; fi

hold-bench-wrong:
	@mkdir -p build/hold
	@failed=0; \
	for bank in 0 1 2 3; do \
	  log=build/hold/stuck$$bank.log; \
	  $(call simulate,hold_valid_stuck_tb,$(HOLD_FILES) tests/cases/hold_valid_stuck.sv,$(call sim_parameter,BANK=$$bank) +seed=1,$$log); \
	  caught=$$(grep -m1 '^BENCH FAIL' $$log); \
	  if [ -n "$$caught" ]; then echo "hold-bench-wrong bank group $$bank: caught: $${caught#BENCH FAIL }"; \
	  else echo "hold-bench-wrong bank group $$bank: NOT caught ($$(tail -1 $$log))"; failed=1; fi; \
	done; exit $$failed

# Sign-off early checks on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) $(call signoff_jobs,$(EARLY_JOBS))

# The routed layout, its parasitics, final timing and GDS
layout: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FINAL_TIMING)

# Sign-off checks on the routed design: illegal macros, unconnected supplies, unrouted nets,
# router faults and slack. Misses that signoff/pending lists leave the verdict PARTIAL; any
# other fails. Unconstrained endpoints and constraints that match nothing are judged by the
# early checks on the placed design, since the same audit on the routed one took two hours.
# The routing check runs in a sign-off call of its own beside the others: in one call, its
# strips waited 7 minutes for the memory that the six timing runs held (CI at 60f2044).
routed-checks: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only routing $(call signoff_jobs,$(ROUTING_JOBS)) --out build/signoff-routing \
	  > build/signoff-routing.log 2>&1 & routing=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only macros,grid,slack $(call signoff_jobs,$(ROUTED_JOBS)) --out build/signoff-routed; \
	status=$$?; wait $$routing || status=1; cat build/signoff-routing.log; exit $$status

# The project's own checks on the final layout and netlist, each seen to fail on a bad input,
# with the unit testbenches, the runs at other lane counts and the extra benches
OWN_CHECKS := unit lanes hold-bench hold-bench-wrong locator-bench locator-bench-wrong access-bench access-bench-wrong \
              check-floorplan-routed check-floorplan-notch-wire check-gds-outline check-gds-outline-wrong \
              scan-shift scan-shift-wrong xcheck xcheck-wrong check-cells check-cells-wrong check-clocks check-clocks-wrong \
              bank-group-table latency latency-wrong equiv-synth equiv-wrong hold-buffers

own-checks: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "--- $$check: passed"; \
	  else echo "--- $$check: FAILED"; failed=1; fi; \
	done; exit $$failed

# From a clean checkout: the layout to GDS, the own checks, the hand-off views (which
# sign-off holds the committed ones to) and the whole sign-off run
signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff check-views check-views-wrong check-shift-sdc check-shift-sdc-wrong || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The release bars on what make signoff built; an open item fails. It reads the layout and
# the hand-off views and never rebuilds them.
release:
	@[ -r $(FLOW_BUILD)/final.gds ] && [ -r build/handoff/func.sdc ] || { echo "release: make signoff builds the layout and the views first"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff-release

# What CI runs, each step judged on its own with its log in build/test, and one closing count
TEST_STEPS := bench synth place check-floorplan check-floorplan-wrong early final routed-checks equiv-netlist final-timing
TEST_DIR   := build/test

# Steps that must pass first
TEST_NEEDS_place                 := synth
TEST_NEEDS_check-floorplan       := place
TEST_NEEDS_check-floorplan-wrong := place
TEST_NEEDS_early                 := place
TEST_NEEDS_final                 := place
TEST_NEEDS_routed-checks         := final
TEST_NEEDS_equiv-netlist         := final
TEST_NEEDS_final-timing          := final

# Steps that must only end first, passed or not. They keep CI near 14 threads beside the
# flow's 8, and the proof off the early checks, since a starved proof ends undecided (CI at 60f2044).
TEST_AFTER_check-floorplan-wrong := check-floorplan
TEST_AFTER_early                 := check-floorplan-wrong
TEST_AFTER_equiv-netlist         := early
TEST_AFTER_final-timing          := equiv-netlist

# Sign-off cores by step
TEST_FLAGS_bench         := BENCH_JOBS=3
TEST_FLAGS_early         := EARLY_JOBS=3
TEST_FLAGS_routed-checks := ROUTING_JOBS=4 ROUTED_JOBS=4

# Files that earlier steps built. A step takes them as they stand (make -o), so that two steps
# side by side never remake or restamp one file. Where a step builds on the final database it
# is given that stage's stamp rather than the database, whose date the GDS and the final
# parasitics still need to be remade after it.
TEST_GIVEN_place                 := $(SYNTH_NETLIST)
TEST_GIVEN_check-floorplan       := $(PLACED_DEF)
TEST_GIVEN_check-floorplan-wrong := $(PLACED_DEF)
TEST_GIVEN_early                 := $(PLACED_DEF)
TEST_GIVEN_final                 := $(FLOW_BUILD)/6_place.odb
TEST_GIVEN_routed-checks         := $(STAGE_STAMPS)/12_final.sum
TEST_GIVEN_equiv-netlist         := $(EQUIV_NETLIST) $(SYNTH_NETLIST)
TEST_GIVEN_final-timing          := $(STAGE_STAMPS)/12_final.sum

$(foreach step,$(TEST_STEPS),$(eval $(TEST_DIR)/$(step).status: \
  $(patsubst %,$(TEST_DIR)/%.status,$(TEST_NEEDS_$(step)) $(TEST_AFTER_$(step)))))

# One line as each step ends, in seconds from the start; the logs follow in step order
$(TEST_DIR)/%.status: FORCE
	@mkdir -p $(TEST_DIR); start=$$(date +%s); unmet=""; \
	for need in $(TEST_NEEDS_$*); do grep -qsx passed $(TEST_DIR)/$$need.status || unmet="$$unmet $$need"; done; \
	if [ -n "$$unmet" ]; then echo "not run: needs$$unmet, which did not pass" > $(TEST_DIR)/$*.log; echo FAILED > $@; \
	elif $(MAKE) --no-print-directory $* $(addprefix -o ,$(TEST_GIVEN_$*)) $(TEST_FLAGS_$*) > $(TEST_DIR)/$*.log 2>&1; \
	then echo passed > $@; else echo FAILED > $@; fi; \
	origin=$${TEST_START:-$$start}; echo "--- $*: $$(cat $@) ($$((start - origin)) to $$(($$(date +%s) - origin)) s)"

test:
	@rm -rf $(TEST_DIR)
	@TEST_START=$$(date +%s) $(MAKE) --no-print-directory -j $(words $(TEST_STEPS)) $(patsubst %,$(TEST_DIR)/%.status,$(TEST_STEPS)); \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; cat $(TEST_DIR)/$$step.log 2>/dev/null; \
	  if grep -qsx passed $(TEST_DIR)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "--- $$step: $$(cat $(TEST_DIR)/$$step.status 2>/dev/null || echo 'FAILED, no verdict')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
