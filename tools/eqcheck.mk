# Equivalence of the synthesized and the flow's netlist with the RTL

EQUIV_DIR        := build/equiv
EQUIV_NETLIST    ?= build/flow/final.v
EQUIV_WRONG_CASE ?= tests/cases/equiv_and_to_or.txt
EQUIV_THREADS    ?= 4

# The search, which climbs the ladder of synthesis stages, gets about 70% of budget_wall_s, and
# a starved checker ends undecided past it (848 s of 1,200 in CI at 60f2044). Alone the proof
# takes under a minute, so the rest of the budget serves only a loaded machine.
EQUIV_BUDGET_S   ?= 2400

# The flow's netlist is compared in functional mode, with shift held off and the chain outputs
# left out of both designs
EQUIV_HOLD       := scan_en=0
EQUIV_SCAN_PORTS := scan_out

# Every flavor that synthesis or repair may use, at the corner that synthesis reads, and the macros
EQUIV_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("macros") or []))')
EQUIV_LIBS   := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(foreach macro,$(EQUIV_MACROS),$(EQUIV_NLDM)/$(macro).lib)

EQUIV_REFERENCE            := $(EQUIV_DIR)/reference/$(DESIGN_TOP).v
EQUIV_REFERENCE_FUNCTIONAL := $(EQUIV_DIR)/reference/$(DESIGN_TOP)_functional.v
EQUIV_PREPARED             := $(EQUIV_DIR)/netlists

equiv_reference = python3 tools/eqcheck/write_reference.py --synth '$(SYNTH)' $(addprefix --lib ,$(EQUIV_LIBS)) -o $(1) $(2)
equiv_job       = python3 tools/eqcheck/write_job.py $(EQUIV_DIR)/$(1) --golden $(2) --candidate $(3) \
                    $(addprefix --lib ,$(EQUIV_LIBS)) --hints $(SYNTH_DIR)/stages \
                    --budget-s $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) $(4)
equiv_run       = python3 tools/eqcheck/run_job.py $(EQUIV_DIR)/$(1) --eqcheck '$(EQCHECK)' --expect $(2) --name '$(3)'
equiv_prepare   = python3 tools/eqcheck/prepare_netlist.py $(1) $(2) --top $(DESIGN_TOP) $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS))

.PHONY: equiv equiv-synth equiv-netlist equiv-wrong

# The two proofs one after the other, so that no more than one checker runs
equiv:
	@status=0; \
	for step in equiv-synth equiv-netlist; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# References
$(EQUIV_REFERENCE): design.json $(DESIGN_FILES) tools/eqcheck/write_reference.py
	@mkdir -p $(@D)
	@$(call equiv_reference,$@)

$(EQUIV_REFERENCE_FUNCTIONAL): design.json $(DESIGN_FILES) tools/eqcheck/write_reference.py
	@mkdir -p $(@D)
	@$(call equiv_reference,$@,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)))

# Synthesized netlist, scan ports and all
equiv-synth: $(EQUIV_REFERENCE) $(SYNTH_NETLIST)
	@$(call equiv_job,synth,$(EQUIV_REFERENCE),$(SYNTH_NETLIST))
	$(call equiv_run,synth,equivalent,equiv synth $(SYNTH_NETLIST))

# The flow's netlist
equiv-netlist: $(EQUIV_REFERENCE_FUNCTIONAL) $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_PREPARED)
	$(call equiv_prepare,$(EQUIV_NETLIST),$(EQUIV_PREPARED)/functional.v)
	@$(call equiv_job,netlist,$(EQUIV_REFERENCE_FUNCTIONAL),$(EQUIV_PREPARED)/functional.v,--constant $(EQUIV_HOLD))
	$(call equiv_run,netlist,equivalent,equiv netlist $(EQUIV_NETLIST))

# The flow's netlist with one gate changed, which passes only when the checker finds the difference
equiv-wrong: $(EQUIV_REFERENCE_FUNCTIONAL) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_WRONG_CASE)
	@mkdir -p $(EQUIV_PREPARED)
	$(call equiv_prepare,$(EQUIV_NETLIST),$(EQUIV_PREPARED)/wrong_functional.v)
	python3 tools/eqcheck/break_netlist.py $(EQUIV_PREPARED)/wrong_functional.v $(EQUIV_PREPARED)/wrong.v --case $(EQUIV_WRONG_CASE)
	@$(call equiv_job,wrong,$(EQUIV_REFERENCE_FUNCTIONAL),$(EQUIV_PREPARED)/wrong.v,--constant $(EQUIV_HOLD))
	@if $(call equiv_run,wrong,different,equiv-wrong $(EQUIV_WRONG_CASE)); then \
	  echo "equiv-wrong: the check failed on the changed netlist, as it must"; \
	else echo "equiv-wrong: the check did not find the changed gate"; exit 1; fi
