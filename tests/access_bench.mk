# Member table access bench and its planted faults

ACCESS_DIR   := build/access-bench
ACCESS_FILES  = $(UNIT_MODELS) $(DESIGN_FILES) tb/ecmp_model_pkg.sv tb/ecmp_driver_pkg.sv tb/access/maardu_ecmp_access_tb.sv

.PHONY: access-bench access-bench-wrong

access-bench:
	@mkdir -p $(ACCESS_DIR)
	@$(call simulate,maardu_ecmp_access_tb,$(ACCESS_FILES),+seed=1,$(ACCESS_DIR)/access.log); \
	status=$$?; last=$$(tail -1 $(ACCESS_DIR)/access.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "access-bench: pass"; \
	else echo "access-bench: FAIL ($$last)"; exit 1; fi

# $(call access_wrong,NAME,TOP,FILE,WORDS) runs one wrapper into ACCESS_DIR/NAME.log and sets
# failed=1 unless the run ended in BENCH FAIL
access_wrong = log=$(ACCESS_DIR)/$(1).log; \
  $(call simulate,$(2),$(ACCESS_FILES) $(3),$(4) +seed=1,$$log); \
  caught=$$(grep -m1 '^BENCH FAIL' $$log); \
  if [ -n "$$caught" ] && ! grep -q '^BENCH PASS' $$log; then echo "access-bench-wrong $(1): caught: $${caught\#BENCH FAIL }"; \
  else echo "access-bench-wrong $(1): NOT caught ($$(tail -1 $$log))"; failed=1; fi

# The rotation counter skipping 3, and each bank group's bypass kept at its drain edge. The
# wrappers force an expression, which the simulator must apply in the same cycle; one that applies
# it a cycle late plants another fault.
access-bench-wrong:
	@mkdir -p $(ACCESS_DIR)
	@failed=0; \
	$(call access_wrong,rotation,rotation_skips_three_tb,tests/cases/rotation_skips_three.sv,); \
	for bank in 0 1 2 3; do \
	  $(call access_wrong,bypass$$bank,bypass_past_drain_tb,tests/cases/bypass_past_drain.sv,$(call sim_parameter,BANK=$$bank)); \
	done; exit $$failed
