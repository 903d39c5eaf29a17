# Sessions of the place-and-route tool for the hand-off views: the abstract, the netlist
# with supply pins and the timing model at SS, and a timing model at each other corner

# $(call handoff_session,CORNER,SDC,DIR) writes DIR/maardu_ecmp_CORNER.raw.lib and the clock latency
handoff_session = HANDOFF_CORNER=$(1) HANDOFF_SDC=$(2) HANDOFF_DIR=$(3) \
  $(PNR) -no_init -exit tools/handoff.tcl > $(3)/session_$(1).log 2>&1 || { tail -20 $(3)/session_$(1).log; exit 1; }
