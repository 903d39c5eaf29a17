# Locator and fragment bench, and the same bench with each kind of fault planted, which must fail it

LOCATOR_DIR   := build/locator-bench
LOCATOR_FILES  = $(UNIT_MODELS) $(DESIGN_FILES) tb/ecmp_model_pkg.sv tb/ecmp_driver_pkg.sv tb/locator/maardu_ecmp_locator_tb.sv

# Planted faults. Enables kept through reset: the lane. A lost fragment bit: lane:offset:bit,
# with the offset in 8-byte steps and the bit of the 14 MF and fragment offset bits (13 is MF).
# Two blocks both taken as first: lane:upper:lower.
LOCATOR_ENABLE_HELD   ?= 0 1 2 3
LOCATOR_FRAGMENT_LOST ?= 0:2:8 1:2:8 2:2:8 3:2:8 0:0:13 1:1:0 2:3:12 3:0:5
LOCATOR_PAIR_FIRST    ?= 0:1:0 1:15:14 2:15:0 3:8:7 0:12:3 1:6:2 2:10:9 3:14:1

.PHONY: locator-bench locator-bench-wrong

locator-bench:
	@mkdir -p $(LOCATOR_DIR)
	@$(call simulate,maardu_ecmp_locator_tb,$(LOCATOR_FILES),+seed=1,$(LOCATOR_DIR)/locator.log); \
	status=$$?; last=$$(tail -1 $(LOCATOR_DIR)/locator.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "locator-bench: pass"; \
	else echo "locator-bench: FAIL ($$last)"; exit 1; fi

# $(call locator_wrong,NAME,TOP,CASE,WORDS) runs one planted fault into LOCATOR_DIR/NAME.log. The
# bench's last verdict line must be BENCH FAIL; the simulator's own error report may follow it.
locator_wrong = log=$(LOCATOR_DIR)/$(1).log; \
  $(call simulate,$(2),$(LOCATOR_FILES) tests/cases/$(3),$(4) +seed=1,$$log); \
  verdict=$$(grep '^BENCH ' $$log | tail -1); \
  if [ "$${verdict\#BENCH FAIL }" != "$$verdict" ]; then echo "locator-bench-wrong $(1): caught: $${verdict\#BENCH FAIL }"; \
  else echo "locator-bench-wrong $(1): NOT caught ($$(tail -1 $$log))"; failed=1; fi

locator-bench-wrong:
	@mkdir -p $(LOCATOR_DIR)
	@failed=0; \
	for lane in $(LOCATOR_ENABLE_HELD); do \
	  $(call locator_wrong,enable-held-lane$$lane,locator_enable_held_tb,locator_enable_held.sv,$(call sim_parameter,LANE=$$lane)); \
	done; \
	for fault in $(LOCATOR_FRAGMENT_LOST); do \
	  IFS=: read lane offset index <<< "$$fault"; \
	  $(call locator_wrong,fragment-lost-lane$$lane-byte$$((8 * offset))-bit$$index,fragment_bit_lost_tb,fragment_bit_lost.sv,$(call sim_parameter,LANE=$$lane) $(call sim_parameter,OFFSET=$$offset) $(call sim_parameter,BIT=$$index)); \
	done; \
	for fault in $(LOCATOR_PAIR_FIRST); do \
	  IFS=: read lane upper lower <<< "$$fault"; \
	  $(call locator_wrong,pair-first-lane$$lane-blocks$$lower-$$upper,locator_pair_first_tb,locator_pair_first.sv,$(call sim_parameter,LANE=$$lane) $(call sim_parameter,UPPER=$$upper) $(call sim_parameter,LOWER=$$lower)); \
	done; \
	exit $$failed
