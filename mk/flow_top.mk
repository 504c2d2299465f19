# Top level from clock tree to GDS

.PHONY: top-cts top-groute top-route top-route-hold top-setup-eco top-close-eco top-timing-eco top-final

top-cts: $(FLOW_TOP_DIR)/hold.odb
top-groute: $(FLOW_TOP_DIR)/grouted.odb
top-route: $(FLOW_TOP_DIR)/routed.odb
top-route-hold: $(FLOW_TOP_DIR)/eco.odb
top-setup-eco: $(FLOW_TOP_DIR)/setup_eco.odb
top-close-eco: $(FLOW_TOP_DIR)/close_eco.odb
top-timing-eco: $(FLOW_TOP_DIR)/timing_eco.odb
top-final: $(FLOW_TOP_DIR)/final.odb $(FLOW_TOP_DIR)/final.gds $(FLOW_TOP_DIR)/final.png

# run top stages
# The partition's views come from its final database, so the top's tree and repairs see the
# partition's own clock insertion and routed pin timing.
$(eval $(call flow_stage,$(FLOW_TOP_DIR),cts,placed,cts,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/netlist.tcl flow/scripts/balance_gates.tcl flow/scripts/macro_clocks.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),hold,cts,shift_hold,FLOW_TOP_STAGE,constraints/pob_top.shift.sdc flow/scripts/reports.tcl flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),grouted,hold,global_route,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/balance_gates.tcl flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),routed,grouted,detail_route,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),eco,routed,route_hold,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/threshold_swap.tcl $(FLOW_TOP_DIR)/routed.spef))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),setup_eco,eco,setup_eco,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/route_hold.tcl flow/scripts/threshold_swap.tcl $(FLOW_TOP_DIR)/eco.spef))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),close_eco,setup_eco,close_eco,FLOW_TOP_STAGE,constraints/pob_top.shift.sdc flow/scripts/reports.tcl flow/scripts/route_hold.tcl flow/scripts/threshold_swap.tcl $(FLOW_TOP_DIR)/setup_eco.spef))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),timing_eco,close_eco,timing_eco,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/threshold_swap.tcl $(FLOW_TOP_DIR)/close_eco.spef))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),final,timing_eco,final,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl))

$(eval $(call flow_extract,$(FLOW_TOP_DIR),routed,FLOW_TOP_STAGE))
$(eval $(call flow_extract,$(FLOW_TOP_DIR),eco,FLOW_TOP_STAGE))
$(eval $(call flow_extract,$(FLOW_TOP_DIR),setup_eco,FLOW_TOP_STAGE))
$(eval $(call flow_extract,$(FLOW_TOP_DIR),close_eco,FLOW_TOP_STAGE))

# stream the top
# The partition's cell comes from its own stream.
FLOW_TOP_LEFS = $(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(abspath $(FLOW_VIEWS)/pob_link.lef)

$(FLOW_TOP_DIR)/final.gds: $(FLOW_TOP_DIR)/final.odb $(FLOW_VIEWS)/pob_link.gds
	$(call flow_stream,$(FLOW_TOP_DIR),pob_top,$(FLOW_TOP_LEFS),$(abspath $(FLOW_VIEWS)/pob_link.gds))

# copy the partition's stream beside its views
$(FLOW_VIEWS)/pob_link.gds: $(FLOW_LINK_DIR)/final.gds
	mkdir -p $(FLOW_VIEWS)
	cp $< $@

$(FLOW_TOP_DIR)/final.png: $(FLOW_TOP_DIR)/final.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_TOP_DIR)/final.def POB_PNG=$@ \
	  POB_LEFS="$(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(FLOW_VIEWS)/pob_link.lef" \
	  klayout -b -r flow/scripts/layout_image.py
