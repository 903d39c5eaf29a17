# Pipeline latency, counted in register stages on the gate-level netlist

LATENCY_NETLIST ?= build/flow/final.v
LATENCY_DIR     := build/latency
LATENCY_KIT     ?= $(FLOW_HOME)/platforms/asap7

# Cell views, read where the kit keeps them. Pin directions and functions are the same at
# every corner, so one corner serves.
LATENCY_VIEWS := --liberty '$(LATENCY_KIT)/lib/NLDM/*_TT_*.lib*' \
                 --liberty '$(LATENCY_KIT)/lib/NLDM/fakeram_256x*.lib' \
                 --lef '$(LATENCY_KIT)/lef/*.lef'

# Bounds of the specification's latency targets, and the stage counts of its pipeline
# table (H0 to H4 for the key, H8 to H12 for a member access)
LATENCY_LIMITS := --key-bound 5 --key-stages 4 --member-bound 4 --member-stages 4

# Functional mode holds scan_en low, so the scan input of a flop carries no data.
LATENCY_CHECK = timeout 900 python3 scripts/check_latency.py $(LATENCY_VIEWS) $(LATENCY_LIMITS) --constant scan_en=0

.PHONY: latency latency-wrong

latency: $(LATENCY_NETLIST)
	@mkdir -p $(LATENCY_DIR)
	$(LATENCY_CHECK) $(LATENCY_NETLIST) --report $(LATENCY_DIR)/report.txt

# A wrong input passes only when the check fails on it, and with the expected finding.
# $(call latency_must_fail,NETLIST,NAME,PATTERN)
define latency_must_fail
	@if $(LATENCY_CHECK) $(1) > $(LATENCY_DIR)/wrong_$(2).log 2>&1; then \
	  echo "latency-wrong $(2): the check passed a wrong input"; exit 1; \
	elif ! grep -Eq '$(3)' $(LATENCY_DIR)/wrong_$(2).log; then \
	  tail -5 $(LATENCY_DIR)/wrong_$(2).log; \
	  echo "latency-wrong $(2): the check failed, but not with '$(3)'"; exit 1; \
	else \
	  grep -Em1 '$(3)' $(LATENCY_DIR)/wrong_$(2).log; \
	  echo "latency-wrong $(2): the check failed, as it must"; \
	fi
endef

# The netlist under check with one more register stage in front of lane 2's key register,
# a line that no gate-level netlist holds, and a netlist without the registers of either path
latency-wrong: $(LATENCY_NETLIST)
	@mkdir -p $(LATENCY_DIR)
	python3 tests/cases/latency_extra_stage.py $(LATENCY_NETLIST) $(LATENCY_DIR)/extra_stage.v --lane 2
	$(call latency_must_fail,$(LATENCY_DIR)/extra_stage.v,extra_stage,^key +2 +- .* 5 +5 +5 +4 +FAIL: the pipeline has 4$$)
	@if [ "$$(grep -Ec '^(key|member) .*FAIL:' $(LATENCY_DIR)/wrong_extra_stage.log)" != 1 ]; then \
	  echo "latency-wrong extra_stage: rows other than lane 2's key failed as well"; exit 1; fi
	$(call latency_must_fail,tests/cases/latency_bad_line.v,bad_line,latency_bad_line.v:[0-9]+: statement not understood)
	$(call latency_must_fail,tests/cases/latency_no_registers.v,no_registers,^key +0 .*FAIL: no end register)
