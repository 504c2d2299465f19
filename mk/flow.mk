# Physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_VT ?= LVT
LINK_SDC ?= constraints/pob_link.func.sdc
TOP_SDC ?= constraints/pob_top.func.sdc
FLOW_LINK_DIR = $(BUILD)/pob_link
FLOW_TOP_DIR = $(BUILD)/pob_top
FLOW_VIEWS = $(FLOW_LINK_DIR)/views
FLOW_SCRIPTS = flow/scripts/setup.tcl
FLOW_SRAMS = fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Leave test_mode and scan_en free in the flow so that placement also repairs the shift paths.
# Only the flow's own commands get the setting, since sign-off must read the SDC with the pins held.
FLOW_ORFS = POB_TEST_PINS=free $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) POB_ROOT=$(CURDIR) POB_VT="$(FLOW_VT)" 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: link-synth link-floorplan link-place views top-synth top-place

link-synth: $(FLOW_LINK_DIR)/synth.v
link-floorplan: $(FLOW_LINK_DIR)/pdn.odb
link-place: $(FLOW_LINK_DIR)/placed.odb $(FLOW_LINK_DIR)/placed.png
views: $(FLOW_VIEWS)/pob_link.lef $(FLOW_VIEWS)/pob_link_ss.lib $(FLOW_VIEWS)/pob_link_ff.lib $(FLOW_VIEWS)/pob_link_tt.lib
top-synth: $(FLOW_TOP_DIR)/synth.v
top-place: $(FLOW_TOP_DIR)/placed.odb $(FLOW_TOP_DIR)/placed.png

# synthesize the partition
$(FLOW_LINK_DIR)/synth.v: flow/pob_link/config.mk $(LINK_SDC) rtl/common/*.sv rtl/link/*.sv
	mkdir -p $(FLOW_LINK_DIR)
	$(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pob_link/config.mk WORK_HOME=$(abspath $(FLOW_LINK_DIR)/orfs) \
	  POB_SDC=$(abspath $(LINK_SDC)) synth
	cp $(FLOW_LINK_DIR)/orfs/results/asap7/pob_link/base/1_2_yosys.v $@
	cp $(FLOW_LINK_DIR)/orfs/reports/asap7/pob_link/base/synth_stat.txt $(FLOW_LINK_DIR)/synth_stat.txt

# run partition stages
FLOW_LINK_STAGE = POB_TEST_PINS=free POB_DESIGN=pob_link POB_BUILD=$(FLOW_LINK_DIR) POB_SDC=$(LINK_SDC) POB_VT="$(FLOW_VT)" FLOW_HOME=$(FLOW_HOME)

$(FLOW_LINK_DIR)/floorplan.odb: $(FLOW_LINK_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(LINK_SDC)
	rm -f $@
	$(FLOW_LINK_STAGE) $(FLOW_OPENROAD) -log $(FLOW_LINK_DIR)/floorplan.log flow/scripts/floorplan.tcl
	test -f $@

$(FLOW_LINK_DIR)/scan.odb: $(FLOW_LINK_DIR)/floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_SCRIPTS)
	rm -f $@
	$(FLOW_LINK_STAGE) $(FLOW_OPENROAD) -log $(FLOW_LINK_DIR)/scan_swap.log flow/scripts/scan_swap.tcl
	test -f $@

$(FLOW_LINK_DIR)/pdn.odb: $(FLOW_LINK_DIR)/scan.odb flow/scripts/pdn.tcl $(FLOW_SCRIPTS)
	rm -f $@
	$(FLOW_LINK_STAGE) $(FLOW_OPENROAD) -log $(FLOW_LINK_DIR)/pdn.log flow/scripts/pdn.tcl
	test -f $@

$(FLOW_LINK_DIR)/placed.odb: $(FLOW_LINK_DIR)/pdn.odb flow/scripts/place.tcl $(FLOW_SCRIPTS) $(LINK_SDC)
	rm -f $@
	$(FLOW_LINK_STAGE) $(FLOW_OPENROAD) -log $(FLOW_LINK_DIR)/place.log flow/scripts/place.tcl
	test -f $@

$(FLOW_LINK_DIR)/placed.png: $(FLOW_LINK_DIR)/placed.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_LINK_DIR)/placed.def POB_PNG=$@ klayout -b -r flow/scripts/layout_image.py

# write partition views
# One openroad session per corner, so that each view keeps its own clock-to-output. The views
# are timed in the functional mode, with the test pins held.
$(FLOW_VIEWS)/pob_link_%.lib: $(FLOW_LINK_DIR)/placed.odb flow/scripts/views.tcl $(FLOW_SCRIPTS) $(LINK_SDC)
	mkdir -p $(FLOW_VIEWS)
	rm -f $@
	$(FLOW_LINK_STAGE) POB_TEST_PINS=held POB_CORNERS=$* POB_VIEWS=$(FLOW_VIEWS) $(FLOW_OPENROAD) -log $(FLOW_VIEWS)/$*.log flow/scripts/views.tcl
	test -f $@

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
FLOW_TOP_STAGE = POB_TEST_PINS=free POB_DESIGN=pob_top POB_BUILD=$(FLOW_TOP_DIR) POB_SDC=$(TOP_SDC) POB_VT="$(FLOW_VT)" FLOW_HOME=$(FLOW_HOME) \
	POB_MACRO_VIEWS="$(FLOW_SRAMS)" POB_BLOCK_VIEWS=$(FLOW_VIEWS)/pob_link

$(FLOW_TOP_DIR)/floorplan.odb: $(FLOW_TOP_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) $(TOP_SDC) $(FLOW_VIEWS)/pob_link_ff.lib $(FLOW_VIEWS)/pob_link_tt.lib
	rm -f $@
	$(FLOW_TOP_STAGE) $(FLOW_OPENROAD) -log $(FLOW_TOP_DIR)/floorplan.log flow/scripts/floorplan.tcl
	test -f $@

$(FLOW_TOP_DIR)/scan.odb: $(FLOW_TOP_DIR)/floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_SCRIPTS)
	rm -f $@
	$(FLOW_TOP_STAGE) $(FLOW_OPENROAD) -log $(FLOW_TOP_DIR)/scan_swap.log flow/scripts/scan_swap.tcl
	test -f $@

$(FLOW_TOP_DIR)/pdn.odb: $(FLOW_TOP_DIR)/scan.odb flow/scripts/pdn.tcl $(FLOW_SCRIPTS)
	rm -f $@
	$(FLOW_TOP_STAGE) $(FLOW_OPENROAD) -log $(FLOW_TOP_DIR)/pdn.log flow/scripts/pdn.tcl
	test -f $@

$(FLOW_TOP_DIR)/placed.odb: $(FLOW_TOP_DIR)/pdn.odb flow/scripts/place.tcl $(FLOW_SCRIPTS) $(TOP_SDC)
	rm -f $@
	$(FLOW_TOP_STAGE) $(FLOW_OPENROAD) -log $(FLOW_TOP_DIR)/place.log flow/scripts/place.tcl
	test -f $@

$(FLOW_TOP_DIR)/placed.png: $(FLOW_TOP_DIR)/placed.odb flow/scripts/layout_image.py
	FLOW_HOME=$(FLOW_HOME) POB_DEF=$(FLOW_TOP_DIR)/placed.def POB_PNG=$@ \
	  POB_LEFS="$(foreach sram,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(FLOW_VIEWS)/pob_link.lef" \
	  klayout -b -r flow/scripts/layout_image.py
