# GDS merge of the final layout, by the place-and-route tool's own writer

.PHONY: gds
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb tools/gds.tcl
	$(PNR) -no_init -exit tools/gds.tcl > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
