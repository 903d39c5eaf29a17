# Scan shift through the stitched netlist, and reset from an unknown state

SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS  ?= build/flow/reports/scan_chains.txt
SCAN_SIM_DIR := build/scan-sim
XCHECK_DIR   := build/xcheck

# Cell models of the kit, read where they lie, and the project's own models
KIT_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
RTL_MODELS      := $(MACRO_MODELS) tb/models/asap7_icg.sv

# $(call require,FILE) fails with a message when FILE does not exist
require = { [ -f $(1) ] || { echo "missing input: $(1)"; false; }; }

# $(call kit_cells,NETLIST,OUT) writes the netlist's LVT and SLVT cells as wrappers of the kit's RVT models
kit_cells = python3 tb/scan/kit_cells.py --kit $(KIT_CELL_MODELS) --models $(MACRO_MODELS) --out $(2) $(1)

.PHONY: scan-shift scan-shift-wrong xcheck xcheck-wrong

# Scan shift
# Icarus runs the shift. Poppy's four-state run of the full netlist slows down as the
# chains fill and had not finished after 30 minutes, and Verilator took 14 minutes to
# build where Icarus finishes in about 6 (Simulators of the scan and reset checks,
# section Choice for the scan shift).
SCAN_COMPILE ?= iverilog
SCAN_RUN     ?= vvp
SCAN_TIMEOUT ?= 1800

# $(call scan_shift,NETLIST,CHAINS,DIR) checks the chain list, builds the testbench and shifts.
# DIR/scan.log ends in the verdict, and the call's status is 0 only for SCAN SHIFT PASS.
scan_shift = mkdir -p $(3); \
  { $(call require,$(1)) && $(call require,$(2)) && \
    python3 tb/scan/scan_chains.py $(1) $(2) --map $(3)/scan_chain_map.svh && \
    $(call kit_cells,$(1),$(3)/kit_cells.v) && \
    $(SCAN_COMPILE) -g2012 -I $(3) -s scan_shift_tb -o $(3)/scan_shift.vvp \
      $(KIT_CELL_MODELS) $(3)/kit_cells.v $(MACRO_MODELS) $(1) tb/scan/scan_shift_tb.sv && \
    timeout $(SCAN_TIMEOUT) $(SCAN_RUN) -n $(3)/scan_shift.vvp +chains=$(2); \
  } > $(3)/scan.log 2>&1; \
  status=$$?; last=$$(tail -1 $(3)/scan.log); \
  if [ $$status -ne 0 ] && [ "$$last" != "SCAN CHAINS FAIL" ]; then \
    echo "SCAN SHIFT FAIL (exit status $$status)" >> $(3)/scan.log; \
  fi; \
  [ $$status -eq 0 ] && [ "$$last" = "SCAN SHIFT PASS" ]

scan-shift:
	@echo "scan-shift: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@if $(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SIM_DIR)/shift); then \
	  grep -h '^scan_chains: [0-9]\|^scan shift:\|^scan_out checked' $(SCAN_SIM_DIR)/shift/scan.log; \
	  echo "scan-shift: pass"; \
	else \
	  grep -h '^scan_chains: \|^edge \|^missing' $(SCAN_SIM_DIR)/shift/scan.log | head -20; \
	  echo "scan-shift: FAIL ($$(tail -1 $(SCAN_SIM_DIR)/shift/scan.log))"; exit 1; \
	fi

# Wrong inputs: a cut chain and two flops that change places must fail in the simulation,
# after the chain list check has passed; a list that misses a flop must fail that check.
# The two simulations run side by side, one thread each.
SCAN_FAULTS := link swap

scan-shift-wrong:
	@mkdir -p $(SCAN_SIM_DIR)
	@$(call require,$(SCAN_NETLIST)) && $(call require,$(SCAN_CHAINS))
	@for fault in $(SCAN_FAULTS); do \
	  dir=$(SCAN_SIM_DIR)/wrong-$$fault; mkdir -p $$dir; \
	  python3 tests/cases/scan_break.py $$fault $(SCAN_NETLIST) $(SCAN_CHAINS) $$dir/netlist.v || exit 1; \
	done
	@for fault in $(SCAN_FAULTS); do \
	  dir=$(SCAN_SIM_DIR)/wrong-$$fault; \
	  ( $(call scan_shift,$$dir/netlist.v,$(SCAN_CHAINS),$$dir) ) & \
	done; wait
	@dir=$(SCAN_SIM_DIR)/wrong-list; mkdir -p $$dir; \
	  sed '$$d' $(SCAN_CHAINS) > $$dir/scan_chains.txt; \
	  $(call scan_shift,$(SCAN_NETLIST),$$dir/scan_chains.txt,$$dir) || true
	@failed=0; \
	for fault in $(SCAN_FAULTS); do \
	  log=$(SCAN_SIM_DIR)/wrong-$$fault/scan.log; last=$$(tail -1 $$log); \
	  if grep -q '^SCAN CHAINS PASS' $$log && [[ "$$last" =~ ^SCAN\ SHIFT\ FAIL\ \([0-9]+\ errors\)$$ ]]; then \
	    echo "scan-shift-wrong $$fault: the check failed, as it must ($$last)"; \
	  else echo "scan-shift-wrong $$fault: the simulation did not catch the fault ($$last)"; failed=1; fi; \
	done; \
	log=$(SCAN_SIM_DIR)/wrong-list/scan.log; last=$$(tail -1 $$log); \
	if [ "$$last" = "SCAN CHAINS FAIL" ]; then \
	  echo "scan-shift-wrong list: the check failed, as it must ($$(grep -m1 'on no chain\|holds' $$log))"; \
	else echo "scan-shift-wrong list: the chain list check did not catch the missing flop ($$last)"; failed=1; fi; \
	exit $$failed

# Reset from an unknown state
XCHECK_TIMEOUT ?= 900
XCHECK_WORDS   := --timescale 1ns/1ps -nospecify $(call sim_seed,1)
XCHECK_CASES   := tests/cases/xcheck_state_reset.patch tests/cases/xcheck_valid_reset.patch

# $(call xcheck_run,NAME,FILES) runs the reset testbench on FILES into XCHECK_DIR/NAME/xcheck.log,
# whose last line is the verdict; the call's status is 0 only for XCHECK PASS.
xcheck_run = mkdir -p $(XCHECK_DIR)/$(1); \
  timeout $(XCHECK_TIMEOUT) $(call simulate,xcheck_tb,$(2) tb/xcheck/xcheck_tb.sv,$(XCHECK_WORDS),$(XCHECK_DIR)/$(1)/xcheck.log); \
  status=$$?; last=$$(tail -1 $(XCHECK_DIR)/$(1)/xcheck.log); \
  if [ $$status -ne 0 ] && [ "$${last\#XCHECK FAIL}" = "$$last" ]; then \
    echo "XCHECK FAIL (exit status $$status)" >> $(XCHECK_DIR)/$(1)/xcheck.log; \
  fi; \
  [ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]

# $(call xcheck_netlist,NAME,NETLIST) maps the cells and runs the netlist with the macro models
xcheck_netlist = mkdir -p $(XCHECK_DIR)/$(1); \
  if { $(call require,$(2)) && $(call kit_cells,$(2),$(XCHECK_DIR)/$(1)/kit_cells.v); } > $(XCHECK_DIR)/$(1)/xcheck.log 2>&1; then \
    $(call xcheck_run,$(1),$(KIT_CELL_MODELS) $(XCHECK_DIR)/$(1)/kit_cells.v $(MACRO_MODELS) $(2)); \
  else echo "XCHECK FAIL (not run)" >> $(XCHECK_DIR)/$(1)/xcheck.log; false; fi

# $(call xcheck_report,NAME,STATUS) prints the run's outcome
xcheck_report = if [ $(2) -eq 0 ]; then echo "xcheck $(1): pass"; \
  else echo "xcheck $(1): FAIL ($$(tail -1 $(XCHECK_DIR)/$(1)/xcheck.log))"; \
    grep -h '^edge \|^missing\|^kit_cells' $(XCHECK_DIR)/$(1)/xcheck.log | head -10; failed=1; fi

xcheck: $(SYNTH_NETLIST)
	@failed=0; \
	$(call xcheck_run,rtl,$(RTL_MODELS) $(DESIGN_FILES)); status=$$?; $(call xcheck_report,rtl,$$status); \
	$(call xcheck_netlist,synth,$(SYNTH_NETLIST)); status=$$?; $(call xcheck_report,synth,$$status); \
	$(call xcheck_netlist,stitched,$(SCAN_NETLIST)); status=$$?; $(call xcheck_report,stitched,$$status); \
	exit $$failed

# Wrong inputs: RTL copies in which a state or valid register has lost its reset
xcheck-wrong:
	@failed=0; \
	for patch in $(XCHECK_CASES); do \
	  name=$$(basename $$patch .patch); dir=$(XCHECK_DIR)/wrong-$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$patch; then echo "xcheck-wrong $$name: the patch does not apply"; failed=1; continue; fi; \
	  files=""; for file in $(DESIGN_FILES); do files="$$files $$dir/$$file"; done; \
	  $(call xcheck_run,wrong-$$name,$(RTL_MODELS) $$files); \
	  last=$$(tail -1 $$dir/xcheck.log); \
	  if [[ "$$last" =~ ^XCHECK\ FAIL\ \([0-9]+\ errors\)$$ ]]; then \
	    echo "xcheck-wrong $$name: the check failed, as it must ($$(grep -m1 '^edge ' $$dir/xcheck.log))"; \
	  else echo "xcheck-wrong $$name: the check passed a wrong input ($$last)"; failed=1; fi; \
	done; \
	exit $$failed
