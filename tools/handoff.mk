# Sessions of the place-and-route tool for the hand-off views: the abstract, the netlist
# with supply pins and the functional timing model at SS, and a timing model at each other
# corner and mode

# $(call handoff_session,CORNER,MODE,SDC,DIR) writes DIR/maardu_ecmp_LABEL.raw.lib, the clock
# latency and every sink's clock arrival, where LABEL is CORNER in the functional mode and
# shift_CORNER in the shift mode
handoff_session = HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$(3) HANDOFF_DIR=$(4) \
  $(PNR) -no_init -exit tools/handoff.tcl > $(4)/session_$(2)_$(1).log 2>&1 || { tail -20 $(4)/session_$(2)_$(1).log; exit 1; }
