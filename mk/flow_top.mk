# Top level from clock tree to GDS

.PHONY: top-cts top-groute top-route top-final

top-cts: $(FLOW_TOP_DIR)/hold.odb
top-groute: $(FLOW_TOP_DIR)/grouted.odb
top-route: $(FLOW_TOP_DIR)/routed.odb
top-final: $(FLOW_TOP_DIR)/final.odb $(FLOW_TOP_DIR)/final.gds $(FLOW_TOP_DIR)/final.png

# run top stages
# The partition's views come from its final database, so the top's tree and repairs see the
# partition's own clock insertion and routed pin timing.
$(eval $(call flow_stage,$(FLOW_TOP_DIR),cts,placed,cts,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),hold,cts,shift_hold,FLOW_TOP_STAGE,constraints/pob_top.shift.sdc flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),grouted,hold,global_route,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),routed,grouted,detail_route,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),final,routed,final,FLOW_TOP_STAGE,$(TOP_SDC) flow/scripts/reports.tcl))

# stream the top
# The SRAMs have abstracts only, so their cells stay empty in the GDS. The partition's cell comes
# from its own stream.
FLOW_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(FLOW_VT_TAG_$(vt))_1x_220121a.lef) \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
	$(abspath $(FLOW_VIEWS)/pob_link.lef)

$(FLOW_TOP_DIR)/final.gds: $(FLOW_TOP_DIR)/final.odb $(FLOW_VIEWS)/pob_link.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_TOP_DIR)/klayout.lyt --reference-dir $(FLOW_TOP_DIR) --lef-files $(FLOW_TOP_LEFS)
	rm -f $@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pob_top -rd in_def=$(FLOW_TOP_DIR)/final.def -rd seal_file= -rd layer_map= \
	  -rd in_files="$(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(FLOW_VT_TAG_$(vt))_220121a.gds) $(abspath $(FLOW_VIEWS)/pob_link.gds)" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_TOP_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_TOP_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_TOP_DIR)/gds.log; exit 1; }
	test -f $@

# copy the partition's stream beside its views
$(FLOW_VIEWS)/pob_link.gds: $(FLOW_LINK_DIR)/final.gds
	mkdir -p $(FLOW_VIEWS)
	cp $< $@

$(FLOW_TOP_DIR)/final.png: $(FLOW_TOP_DIR)/final.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_TOP_DIR)/final.def POB_PNG=$@ \
	  POB_LEFS="$(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(FLOW_VIEWS)/pob_link.lef" \
	  klayout -b -r flow/scripts/layout_image.py
