# Layout and timing checks of the project's own, run on any layout through OpenROAD

CHECK_DIR        ?= build/checks
CHECK_LAYOUT_DEF ?= $(FLOW_BUILD)/final.def
CHECK_SPEF       ?= $(FLOW_BUILD)/final.spef
CHECK_CASES      := $(CHECK_DIR)/cases

.PHONY: check-cells check-clocks bank-group-table hold-buffers clock-tree-report scan-enable-report check-cells-wrong \
        check-clocks-wrong

# $(call run_check,NAME,SCRIPT,REPORT): passes only on exit 0 and a last report line "NAME: pass".
# A missing layout or SPEF fails in the script, so a check never passes on files it did not read.
define run_check
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(3)
	@CHECK_DIR=$(CHECK_DIR) CHECK_LAYOUT_DEF=$(CHECK_LAYOUT_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  $(OPENROAD) -no_init -exit scripts/$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if [ -f $(CHECK_DIR)/$(3) ]; then cat $(CHECK_DIR)/$(3); else tail -20 $(CHECK_DIR)/$(1).log; fi; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(CHECK_DIR)/$(3) 2>/dev/null)" = "$(1): pass" ]
endef

check-cells:
	$(call run_check,check-cells,check_cells.tcl,cells.rpt)

check-clocks:
	$(call run_check,check-clocks,check_clocks.tcl,clocks.rpt)

bank-group-table:
	$(call run_check,bank-group-table,bank_group_table.tcl,bank_group_table.rpt)

# Hold buffers by the kind of path they sit on, and the cell area, for the run records
hold-buffers:
	$(call run_check,hold-buffers,hold_buffers.tcl,hold_buffers.rpt)

# The clock tree by gate, and where adjacent pipeline stages part, for the run records
clock-tree-report:
	$(call run_check,clock-tree,clock_tree_report.tcl,clock_tree.rpt)

# Levels and delay of the scan enable tree in shift mode, for the run records
scan-enable-report:
	$(call run_check,scan-enable,scan_enable_report.tcl,scan_enable.rpt)

# $(call expect_failure,CASE,SCRIPT,ENVIRONMENT,REASON): passes only when the check fails
# and its verdict names REASON, so a crash or a missing file does not count as the failure.
define expect_failure
	@rm -rf $(CHECK_CASES)/$(1) && mkdir -p $(CHECK_CASES)/$(1)
	@if CHECK_DIR=$(CHECK_CASES)/$(1) $(3) $(OPENROAD) -no_init -exit scripts/$(2) > $(CHECK_CASES)/$(1)/run.log 2>&1; then \
	  echo "$(1): the check passed a wrong input"; exit 1; fi; \
	verdict=$$(tail -q -n 1 $(CHECK_CASES)/$(1)/*.rpt 2>/dev/null); \
	case "$$verdict" in \
	  *": FAIL ("*"$(4)"*) echo "$(1): failed as it must: $$verdict" ;; \
	  *) echo "$(1): the check did not fail for the expected reason ($(4))"; tail -5 $(CHECK_CASES)/$(1)/run.log; exit 1 ;; \
	esac
endef

# The cases read the placed design as it stands, so that a check never starts the layout flow.
check-cells-wrong:
	@mkdir -p $(CHECK_CASES)
	awk -f tests/cases/cells_slvt.awk $(PLACED_DEF) > $(CHECK_CASES)/cells_slvt.def
	$(call expect_failure,cells_slvt,check_cells.tcl,CHECK_LAYOUT_DEF=$(CHECK_CASES)/cells_slvt.def,SLVT share)
	$(call expect_failure,cells_target,check_cells.tcl,CHECK_LAYOUT_DEF=$(PLACED_DEF) CHECK_SETTINGS=tests/cases/cells_target.tcl,utilization)

check-clocks-wrong:
	$(call expect_failure,clocks_no_tree,check_clocks.tcl,CHECK_LAYOUT_DEF=$(PLACED_DEF) CHECK_SPEF=,no clock tree)
	$(call expect_failure,clocks_typical_views,check_clocks.tcl,CHECK_LAYOUT_DEF=$(PLACED_DEF) CHECK_SPEF= CHECK_SETTINGS=tests/cases/clocks_typical_views.tcl,not at the SS corner)
