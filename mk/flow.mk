# Physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_VT ?= LVT SLVT
LINK_SDC ?= constraints/pob_link.func.sdc
TOP_SDC ?= constraints/pob_top.func.sdc
FLOW_LINK_DIR = $(BUILD)/pob_link
FLOW_TOP_DIR = $(BUILD)/pob_top
FLOW_VIEWS = $(FLOW_LINK_DIR)/views
FLOW_SCRIPTS = flow/scripts/setup.tcl
FLOW_PLACE_SCRIPTS = flow/scripts/threshold_swap.tcl flow/scripts/scan_enable_tree.tcl
FLOW_SRAMS = fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64
FLOW_VT_TAG_LVT = L
FLOW_VT_TAG_RVT = R
FLOW_VT_TAG_SLVT = SL
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform's synthesis rule names its netlist and SDC as two targets of one recipe, so under a
# parallel make it ran twice at once and one run read the other's half-written memory dump (CI on
# 00f4200). Its make runs one job at a time.
# Leave test_mode and scan_en free in the flow so that placement also repairs the shift paths.
# Only the flow's own commands get the setting, since sign-off must read the SDC with the pins held.
# Synthesis maps to the first threshold only, and the stages swap cells to the others.
FLOW_ORFS = POB_TEST_PINS=free $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) POB_ROOT=$(CURDIR) POB_VT="$(firstword $(FLOW_VT))" 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: link-synth link-floorplan link-global link-stitch link-place link-cts link-groute link-route link-final \
	link-route-hold views link-signoff top-synth top-place

link-synth: $(FLOW_LINK_DIR)/synth.v
link-floorplan: $(FLOW_LINK_DIR)/pdn.odb
link-global: $(FLOW_LINK_DIR)/global.odb
link-stitch: $(FLOW_LINK_DIR)/stitched.odb
link-place: $(FLOW_LINK_DIR)/placed.odb $(FLOW_LINK_DIR)/placed.png
link-cts: $(FLOW_LINK_DIR)/hold.odb
link-groute: $(FLOW_LINK_DIR)/grouted.odb
link-route: $(FLOW_LINK_DIR)/routed.odb
link-route-hold: $(FLOW_LINK_DIR)/eco.odb
link-final: $(FLOW_LINK_DIR)/final.odb $(FLOW_LINK_DIR)/final.gds $(FLOW_LINK_DIR)/final.png
views: $(FLOW_VIEWS)/pob_link.lef $(FLOW_VIEWS)/pob_link_ss.lib $(FLOW_VIEWS)/pob_link_ff.lib $(FLOW_VIEWS)/pob_link_tt.lib
top-synth: $(FLOW_TOP_DIR)/synth.v
top-place: $(FLOW_TOP_DIR)/placed.odb $(FLOW_TOP_DIR)/placed.png

# run one stage
# A stage reads the database of the stage before it and writes its own, and its run time goes to
# STAGE_time.txt. The arguments are the level's folder, the database written, the database read,
# the script, the level's settings and further prerequisites.
define flow_stage
$(1)/$(2).odb: $(1)/$(3).odb flow/scripts/$(4).tcl $$(FLOW_SCRIPTS) $(6)
	rm -f $$@
	/usr/bin/time -f '%e s' -o $(1)/$(4)_time.txt env $$($(5)) $$(FLOW_OPENROAD) -log $(1)/$(4).log flow/scripts/$(4).tcl
	test -f $$@
endef

# extract one stage's database
# The arguments are the level's folder, the database and the level's settings.
define flow_extract
$(1)/$(2).spef: $(1)/$(2).odb flow/scripts/extract.tcl $$(FLOW_SCRIPTS)
	rm -f $$@
	$$($(3)) POB_EXTRACT=$(2) $$(FLOW_OPENROAD) -log $(1)/extract_$(2).log flow/scripts/extract.tcl
	test -f $$@
endef

# synthesize the partition
$(FLOW_LINK_DIR)/synth.v: flow/pob_link/config.mk $(LINK_SDC) rtl/common/*.sv rtl/link/*.sv
	mkdir -p $(FLOW_LINK_DIR)
	$(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pob_link/config.mk WORK_HOME=$(abspath $(FLOW_LINK_DIR)/orfs) \
	  POB_SDC=$(abspath $(LINK_SDC)) synth
	cp $(FLOW_LINK_DIR)/orfs/results/asap7/pob_link/base/1_2_yosys.v $@
	cp $(FLOW_LINK_DIR)/orfs/reports/asap7/pob_link/base/synth_stat.txt $(FLOW_LINK_DIR)/synth_stat.txt

# run partition stages
FLOW_LINK_STAGE = POB_TEST_PINS=free POB_FINAL_INPUT=close_eco POB_DESIGN=pob_link POB_BUILD=$(FLOW_LINK_DIR) POB_SDC=$(LINK_SDC) POB_VT="$(FLOW_VT)" FLOW_HOME=$(FLOW_HOME)

$(FLOW_LINK_DIR)/floorplan.odb: $(FLOW_LINK_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(LINK_SDC)
	rm -f $@
	$(FLOW_LINK_STAGE) $(FLOW_OPENROAD) -log $(FLOW_LINK_DIR)/floorplan.log flow/scripts/floorplan.tcl
	test -f $@

$(eval $(call flow_stage,$(FLOW_LINK_DIR),scan,floorplan,scan_swap,FLOW_LINK_STAGE))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),pdn,scan,pdn,FLOW_LINK_STAGE))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),global,pdn,global_place,FLOW_LINK_STAGE,$(LINK_SDC)))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),stitched,global,scan_stitch,FLOW_LINK_STAGE,flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),placed,stitched,place,FLOW_LINK_STAGE,$(LINK_SDC) $(FLOW_PLACE_SCRIPTS)))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),cts,placed,cts,FLOW_LINK_STAGE,$(LINK_SDC) flow/scripts/reports.tcl flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),hold,cts,shift_hold,FLOW_LINK_STAGE,constraints/pob_link.shift.sdc flow/scripts/reports.tcl flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),grouted,hold,global_route,FLOW_LINK_STAGE,$(LINK_SDC) flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),routed,grouted,detail_route,FLOW_LINK_STAGE,$(LINK_SDC) flow/scripts/reports.tcl))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),eco,routed,route_hold,FLOW_LINK_STAGE,$(LINK_SDC) flow/scripts/reports.tcl flow/scripts/threshold_swap.tcl $(FLOW_LINK_DIR)/routed.spef))

$(eval $(call flow_extract,$(FLOW_LINK_DIR),routed,FLOW_LINK_STAGE))
$(eval $(call flow_extract,$(FLOW_LINK_DIR),eco,FLOW_LINK_STAGE))

$(eval $(call flow_stage,$(FLOW_LINK_DIR),close_eco,eco,close_eco,FLOW_LINK_STAGE,constraints/pob_link.shift.sdc flow/scripts/reports.tcl flow/scripts/route_hold.tcl flow/scripts/threshold_swap.tcl $(FLOW_LINK_DIR)/eco.spef))
$(eval $(call flow_stage,$(FLOW_LINK_DIR),final,close_eco,final,FLOW_LINK_STAGE,$(LINK_SDC) flow/scripts/reports.tcl))

$(FLOW_LINK_DIR)/placed.png: $(FLOW_LINK_DIR)/placed.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_LINK_DIR)/placed.def POB_PNG=$@ klayout -b -r flow/scripts/layout_image.py

# stream a level
# KLayout finds the LEFs of its technology file relative to the DEF, so the file is written beside it.
# The arguments are the level's folder, its name, the LEFs beyond the kit's technology and cells, and
# the GDS files beyond the kit's cells. A cell without a layout (the SRAMs' abstracts) stays empty.
FLOW_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(FLOW_VT_TAG_$(vt))_1x_220121a.lef)
FLOW_KIT_GDS = $(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(FLOW_VT_TAG_$(vt))_220121a.gds)

define flow_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(FLOW_KIT_LEFS) $(3)
	rm -f $@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd seal_file= -rd layer_map= \
	  -rd in_files="$(FLOW_KIT_GDS) $(4)" -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	test -f $@
endef

$(FLOW_LINK_DIR)/final.gds: $(FLOW_LINK_DIR)/final.odb
	$(call flow_stream,$(FLOW_LINK_DIR),pob_link)

$(FLOW_LINK_DIR)/final.png: $(FLOW_LINK_DIR)/final.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_LINK_DIR)/final.def POB_PNG=$@ klayout -b -r flow/scripts/layout_image.py

# sign off the partition
link-signoff: $(FLOW_LINK_DIR)/final.odb $(FLOW_LINK_DIR)/final.gds
	signoff run signoff/pob_link.toml --out $(BUILD)/so_link -j $(THREADS)

# write partition views
# One openroad session per corner and mode, so that each view keeps its own clock-to-output. The views
# are timed from the routed partition and its SPEF, once with the test pins held as in the functional
# mode and once in shift, and the shift model's scan port arcs are merged into the functional one.
# FLOW_VIEWS_SOURCE=placed writes them from the placed partition, for checks that stop before routing.
FLOW_VIEWS_SOURCE ?= final

$(FLOW_VIEWS)/pob_link_%.lib: $(FLOW_LINK_DIR)/$(FLOW_VIEWS_SOURCE).odb flow/scripts/views.tcl flow/scripts/merge_views.py \
  $(FLOW_SCRIPTS) $(LINK_SDC)
	mkdir -p $(FLOW_VIEWS)
	rm -f $@
	for mode in func shift; do \
	  $(FLOW_LINK_STAGE) POB_TEST_PINS=held POB_CORNERS=$* POB_VIEW_MODE=$$mode POB_VIEWS=$(FLOW_VIEWS) \
	    POB_VIEWS_SOURCE=$(FLOW_VIEWS_SOURCE) $(FLOW_OPENROAD) -log $(FLOW_VIEWS)/$*_$$mode.log flow/scripts/views.tcl \
	    > /dev/null || exit 1; \
	done
	$(PYTHON_EXE) flow/scripts/merge_views.py $(FLOW_VIEWS)/pob_link_$*_func.lib $(FLOW_VIEWS)/pob_link_$*_shift.lib $@

$(FLOW_VIEWS)/pob_link.lef: $(FLOW_VIEWS)/pob_link_ss.lib
	test -f $@

# synthesize the top
$(FLOW_TOP_DIR)/synth.v: flow/pob_top/config.mk $(TOP_SDC) rtl/common/*.sv rtl/top/*.sv $(FLOW_VIEWS)/pob_link.lef $(FLOW_VIEWS)/pob_link_ss.lib
	mkdir -p $(FLOW_TOP_DIR)
	$(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pob_top/config.mk WORK_HOME=$(abspath $(FLOW_TOP_DIR)/orfs) \
	  POB_SDC=$(abspath $(TOP_SDC)) POB_VIEWS=$(abspath $(FLOW_VIEWS)) synth
	cp $(FLOW_TOP_DIR)/orfs/results/asap7/pob_top/base/1_2_yosys.v $@
	cp $(FLOW_TOP_DIR)/orfs/reports/asap7/pob_top/base/synth_stat.txt $(FLOW_TOP_DIR)/synth_stat.txt

# run top stages
# The top's gate branches are balanced to the partition's own tree, as its final report gives it.
FLOW_BLOCK_TREES ?= $(FLOW_LINK_DIR)/reports/final_trees.rpt
FLOW_TOP_STAGE = POB_TEST_PINS=free POB_GRT_REPAIR=0 POB_FINAL_INPUT=timing_eco POB_DESIGN=pob_top POB_BUILD=$(FLOW_TOP_DIR) POB_SDC=$(TOP_SDC) POB_VT="$(FLOW_VT)" FLOW_HOME=$(FLOW_HOME) \
	POB_MACRO_VIEWS="$(FLOW_SRAMS)" POB_BLOCK_VIEWS=$(FLOW_VIEWS)/pob_link POB_BLOCK_TREES=$(FLOW_BLOCK_TREES)

$(FLOW_TOP_DIR)/floorplan.odb: $(FLOW_TOP_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(TOP_SDC) $(FLOW_VIEWS)/pob_link_ff.lib $(FLOW_VIEWS)/pob_link_tt.lib
	rm -f $@
	$(FLOW_TOP_STAGE) $(FLOW_OPENROAD) -log $(FLOW_TOP_DIR)/floorplan.log flow/scripts/floorplan.tcl
	test -f $@

$(eval $(call flow_stage,$(FLOW_TOP_DIR),scan,floorplan,scan_swap,FLOW_TOP_STAGE))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),pdn,scan,pdn,FLOW_TOP_STAGE))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),global,pdn,global_place,FLOW_TOP_STAGE,$(TOP_SDC)))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),stitched,global,scan_stitch,FLOW_TOP_STAGE,flow/scripts/netlist.tcl))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),placed,stitched,place,FLOW_TOP_STAGE,$(TOP_SDC) $(FLOW_PLACE_SCRIPTS)))

$(FLOW_TOP_DIR)/placed.png: $(FLOW_TOP_DIR)/placed.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_TOP_DIR)/placed.def POB_PNG=$@ \
	  POB_LEFS="$(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(FLOW_VIEWS)/pob_link.lef" \
	  klayout -b -r flow/scripts/layout_image.py
