# Tool commands and the synthesis rule, included by the project's Makefile

SYNTH    ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
SIM      ?= poppy
EQCHECK  ?= eqcheck

# Settings of the place-and-route tool's own, sourced by the layout stages that take them
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# One list of sources, from design.json
ifneq ($(wildcard design.json),)
DESIGN_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
DESIGN_TOP   := maardu_ecmp
DESIGN_FILES := $(wildcard rtl/*.sv)
endif

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of its inputs changes
$(SYNTH_DIR)/inputs.sum: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum tools/synth.tcl $(DESIGN_FILES) $(wildcard constraints/*.sdc) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Simulation: $(call simulate,TOP,FILES,WORDS,LOG) runs a testbench to its end.
# WORDS may hold plusargs and the forms below; the log's last line is the verdict.
simulate      = $(SIM) sim $(2) --top $(1) --threads 4 $(3) > $(4) 2>&1
sim_seed      = --seed $(1)
sim_parameter = -G $(1)

# One-off synthesis at another lane count: make synth-lanes2, synth-lanes3
synth-lanes%: FORCE
	mkdir -p build/synth-lanes$*
	SYNTH_LANES=$* $(SYNTH) tools/synth.tcl $(DESIGN_TOP) build/synth-lanes$* $(DESIGN_FILES) > build/synth-lanes$*/synth.log 2>&1 \
	  || { tail -30 build/synth-lanes$*/synth.log; exit 1; }
	grep -h 'FLOW-040' build/synth-lanes$*/synth.log
