# Tool commands and the synthesis rule, included by the project's Makefile

SYNTH    ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
SIM      ?= poppy
EQCHECK  ?= eqcheck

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

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN_FILES) $(wildcard constraints/*.sdc) $(wildcard design.json)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log || true
