# Hand-off views and their read-back

# layouts: each level's final folder, by default those of make signoff
HANDOFF_LINK_LAYOUT ?= $(BUILD)/release/pob_link
HANDOFF_TOP_LAYOUT ?= $(BUILD)/release/pob_top
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LINK = $(HANDOFF_DIR)/pob_link
HANDOFF_TOP = $(HANDOFF_DIR)/pob_top
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))
HANDOFF_MARGIN ?= 2
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)

HANDOFF_LINK_FILES := pob_link.gds pob_link.lef pob_link.v pob_link.func.sdc pob_link.shift.sdc gray_skew.rpt \
	$(foreach corner,$(HANDOFF_CORNERS),pob_link_$(corner).lib pob_link_$(corner).spef) \
	$(foreach view,$(HANDOFF_VIEWS),pob_link_$(view).lib)
HANDOFF_TOP_FILES := pob_top.gds pob_top.lef pob_top.v pob_top.func.sdc pob_top.shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),pob_top_$(corner).spef) \
	$(foreach view,$(HANDOFF_VIEWS),pob_top_$(view).lib)
HANDOFF_FILES = $(addprefix $(HANDOFF_LINK)/,$(HANDOFF_LINK_FILES)) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES))

.PHONY: handoff handoff-inputs handoff-views handoff-check handoff-check-layout handoff-check-timing handoff-port-layout \
	handoff-port-views handoff-check-fails

# Build the views, then read every one back, and keep the wall time.
handoff:
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory handoff-check; \
	status=$$?; \
	echo "handoff: $$(( $$(date +%s) - start )) s wall time, exit $$status" | tee $(HANDOFF_DIR)/time.txt; \
	exit $$status

handoff-views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# check the layouts
handoff-inputs:
	@missing=0; \
	for file in $(addprefix $(HANDOFF_LINK_LAYOUT)/,final.odb final.v final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef)) \
	  $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.odb final.v final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef)); do \
	  test -f $$file || { echo "handoff: missing input $$file"; missing=1; }; \
	done; \
	exit $$missing
	@echo "handoff: pob_link from $(HANDOFF_LINK_LAYOUT), pob_top from $(HANDOFF_TOP_LAYOUT)"

# record the layouts
# A layout older than the views would look up to date, so every file also depends on this record, which
# changes whenever the layout folders do.
HANDOFF_RECORD = $(HANDOFF_DIR)/layouts.txt
$(HANDOFF_RECORD): handoff-inputs
	@mkdir -p $(@D)
	@echo "pob_link $(abspath $(HANDOFF_LINK_LAYOUT)) pob_top $(abspath $(HANDOFF_TOP_LAYOUT))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# copy the layout files
$(HANDOFF_TOP)/pob_top.gds: $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LINK)/pob_link.v: $(HANDOFF_LINK_LAYOUT)/final.v $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/pob_top.v: $(HANDOFF_TOP_LAYOUT)/final.v $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LINK)/pob_link_%.spef: $(HANDOFF_LINK_LAYOUT)/final_%.spef $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/pob_top_%.spef: $(HANDOFF_TOP_LAYOUT)/final_%.spef $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LINK)/pob_link.%.sdc: constraints/pob_link.%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/pob_top.%.sdc: constraints/pob_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# write partition views
# The flow's own rules write them, pointed at the layout given. -o keeps make from rebuilding that
# layout, which may be read-only, when a flow script is newer than it. The nested make sees the flow's
# rules for these files alone.
ifndef HANDOFF_NESTED
$(HANDOFF_LINK)/pob_link_%.lib: $(HANDOFF_LINK_LAYOUT)/final.odb $(HANDOFF_RECORD) flow/scripts/views.tcl flow/scripts/merge_views.py \
  $(FLOW_SCRIPTS) $(LINK_SDC)
	$(MAKE) --no-print-directory HANDOFF_NESTED=1 -o $(HANDOFF_LINK_LAYOUT)/final.odb FLOW_LINK_DIR=$(HANDOFF_LINK_LAYOUT) \
	  FLOW_VIEWS=$(HANDOFF_LINK) $(HANDOFF_LINK)/pob_link_$(firstword $(subst _, ,$*)).lib
	test -f $@

$(HANDOFF_LINK)/pob_link.lef: $(HANDOFF_LINK)/pob_link_ss.lib
	test -f $@

$(HANDOFF_LINK)/pob_link.gds: $(HANDOFF_LINK_LAYOUT)/final.gds $(HANDOFF_RECORD)
	@mkdir -p $(@D)
	cp $< $@
endif

# write top views
# One session for each corner and mode, on the partition's merged view of that corner.
$(HANDOFF_TOP)/pob_top_%.lib: $(HANDOFF_TOP_LAYOUT)/final.odb $(HANDOFF_RECORD) flow/scripts/top_views.tcl $(FLOW_SCRIPTS) \
  constraints/pob_top.func.sdc constraints/pob_top.shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LINK)/pob_link_$(corner).lib)
	@mkdir -p $(@D)
	rm -f $@
	POB_TEST_PINS=held POB_DESIGN=pob_top POB_BUILD=$(HANDOFF_TOP_LAYOUT) POB_VT="$(FLOW_VT)" FLOW_HOME=$(FLOW_HOME) \
	  POB_SDC=constraints/pob_top.$(word 2,$(subst _, ,$*)).sdc POB_CORNERS=$(word 1,$(subst _, ,$*)) \
	  POB_VIEW_MODE=$(word 2,$(subst _, ,$*)) POB_MACRO_VIEWS="$(FLOW_SRAMS)" POB_BLOCK_VIEWS=$(HANDOFF_LINK)/pob_link \
	  POB_VIEWS=$(HANDOFF_TOP) $(FLOW_OPENROAD) -log $(HANDOFF_TOP)/$*.log flow/scripts/top_views.tcl > /dev/null
	test -f $@

$(HANDOFF_TOP)/pob_top.lef: $(HANDOFF_TOP)/pob_top_ss_func.lib
	test -f $@

# write the Gray-bus skew report
# The report is written even when a bus fails, and the target then fails.
$(HANDOFF_LINK)/gray_skew.rpt: $(HANDOFF_LINK_LAYOUT)/final.odb $(HANDOFF_RECORD) scripts/sta/gray_skew.tcl scripts/sta/common.tcl $(LINK_SDC)
	@mkdir -p $(@D)
	rm -f $@
	@$(MAKE) --no-print-directory sta-gray STA_LINK_DB=$(HANDOFF_LINK_LAYOUT)/final.odb STA_BUILD=$(HANDOFF_CHECKS)/gray; \
	status=$$?; \
	STA_GRAY_REPORT=$@ STA_GRAY_SESSIONS=$(HANDOFF_CHECKS)/gray/gray_skew tclsh scripts/sta/gray_skew.tcl || status=1; \
	exit $$status

# read back every view
# Both checks run, and the target fails at the end if either failed.
handoff-check:
	@failed=0; \
	for check in handoff-check-layout handoff-check-timing; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# read back the GDS and LEF
# The outline and pins come from each level's database, and the kit's cell layouts of every threshold
# in the flow are the reference for the cells in each GDS.
$(HANDOFF_CHECKS)/pob_link.outline: $(HANDOFF_LINK_LAYOUT)/final.odb $(HANDOFF_RECORD) scripts/handoff/outline.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_OUTLINE=$@ $(FLOW_OPENROAD) scripts/handoff/outline.tcl > $(@D)/pob_link_outline.log
$(HANDOFF_CHECKS)/pob_top.outline: $(HANDOFF_TOP_LAYOUT)/final.odb $(HANDOFF_RECORD) scripts/handoff/outline.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_OUTLINE=$@ $(FLOW_OPENROAD) scripts/handoff/outline.tcl > $(@D)/pob_top_outline.log

handoff-check-layout: STA_BUILD := $(HANDOFF_CHECKS)
handoff-check-layout: $(HANDOFF_CHECKS)/pob_link.outline $(HANDOFF_CHECKS)/pob_top.outline
	$(call sta_sessions,layout_check,Read-back of the hand-off GDS and LEF,\
	  $(foreach level,pob_link pob_top,$(level):HANDOFF_LEVEL=$(level)$(sta_comma)HANDOFF_GDS=$(HANDOFF_DIR)/$(level)/$(level).gds$(sta_comma)HANDOFF_LEF=$(HANDOFF_DIR)/$(level)/$(level).lef$(sta_comma)HANDOFF_OUTLINE=$(HANDOFF_CHECKS)/$(level).outline$(sta_comma)HANDOFF_TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef$(sta_comma)HANDOFF_KIT_GDS=$(subst $(handoff_space),:,$(strip $(FLOW_KIT_GDS)))),\
	  klayout -b -r scripts/handoff/layout_check.py)

# read back the timing views
# Each level, corner and mode gets a layout session, which also writes the clocks and derates that the view
# session then applies, and a view session, which judges the two. The partition's shift view is written
# from its functional SDC, as the flow's rule writes it.
handoff_sdc = $(if $(filter pob_link,$(1)),$(LINK_SDC),constraints/pob_top.$(2).sdc)
handoff_layout = $(if $(filter pob_link,$(1)),$(HANDOFF_LINK_LAYOUT),$(HANDOFF_TOP_LAYOUT))
HANDOFF_TIMING_SESSIONS = $(foreach level,pob_link pob_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	$(level)_$(corner)_$(mode):HANDOFF_LEVEL=$(level)$(sta_comma)HANDOFF_CORNER=$(corner)$(sta_comma)HANDOFF_MODE=$(mode)$(sta_comma)HANDOFF_VIEW=$(HANDOFF_DIR)/$(level)/$(level)_$(corner)_$(mode).lib$(sta_comma)HANDOFF_LAYOUT=$(call handoff_layout,$(level))$(sta_comma)HANDOFF_SDC=$(call handoff_sdc,$(level),$(mode))$(sta_comma)HANDOFF_BLOCK_VIEW=$(HANDOFF_LINK)/pob_link_$(corner).lib$(sta_comma)HANDOFF_WORK=$(HANDOFF_CHECKS)/work/$(level)_$(corner)_$(mode)$(sta_comma)HANDOFF_MARGIN=$(HANDOFF_MARGIN))))

handoff-check-timing:
	@$(MAKE) --no-print-directory handoff-port-layout; \
	status=$$?; \
	$(MAKE) --no-print-directory handoff-port-views || status=1; \
	exit $$status

handoff-port-layout: STA_BUILD := $(HANDOFF_CHECKS)
handoff-port-layout:
	$(call sta_sessions,port_layout,Port timing of the routed layouts,\
	  $(subst HANDOFF_LEVEL,HANDOFF_SIDE=layout$(sta_comma)HANDOFF_LEVEL,$(HANDOFF_TIMING_SESSIONS)),\
	  $(FLOW_OPENROAD) scripts/handoff/port_timing.tcl)

handoff-port-views: STA_BUILD := $(HANDOFF_CHECKS)
handoff-port-views:
	$(call sta_sessions,port_timing,Port timing of the hand-off views against their routed layouts,\
	  $(subst HANDOFF_LEVEL,HANDOFF_SIDE=view$(sta_comma)HANDOFF_LEVEL,$(HANDOFF_TIMING_SESSIONS)),\
	  $(HANDOFF_STA) scripts/handoff/port_timing.tcl)

# a partition view with one clock-to-output arc 50 ps slow
# The case reuses the layout session of pob_link at SS in func, so handoff-check-timing must have run.
HANDOFF_CASES = $(HANDOFF_CHECKS)/cases
handoff-check-fails:
	@mkdir -p $(HANDOFF_CASES)/work
	CASE_SOURCE=$(HANDOFF_LINK)/pob_link_ss_func.lib CASE_VIEW=$(HANDOFF_CASES)/pob_link_ss_func.lib CASE_PIN=cpl_valid \
	  tclsh tests/cases/view_arc_delay.tcl
	cp $(addprefix $(HANDOFF_CHECKS)/work/pob_link_ss_func/,context.tcl layout_nominal.tsv layout_derated.tsv) $(HANDOFF_CASES)/work
	@if HANDOFF_SIDE=view HANDOFF_LEVEL=pob_link HANDOFF_CORNER=ss HANDOFF_MODE=func HANDOFF_VIEW=$(HANDOFF_CASES)/pob_link_ss_func.lib \
	  HANDOFF_WORK=$(HANDOFF_CASES)/work HANDOFF_MARGIN=$(HANDOFF_MARGIN) $(HANDOFF_STA) scripts/handoff/port_timing.tcl \
	  > $(HANDOFF_CASES)/view_arc_delay.log 2>&1; then \
	  echo "$@: the check passed a view with one arc 50 ps slow"; exit 1; fi
	@grep -E 'output late arrival .* FAIL .* cpl_valid' $(HANDOFF_CASES)/view_arc_delay.log || \
	  { echo "$@: the check failed, but not on cpl_valid"; tail -12 $(HANDOFF_CASES)/view_arc_delay.log; exit 1; }
	@echo "$@: the slow arc on cpl_valid was caught as expected"
