# Timing and layout checks

STA_BUILD := $(BUILD)/checks_sta
STA_SCRIPTS := scripts/sta
STA_CASES := $(STA_BUILD)/cases
STA_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
STA_STA := sta -no_init -no_splash -threads 2 -exit
STA_COLLECT := tclsh $(STA_SCRIPTS)/collect.tcl
STA_SOURCE = commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- scripts/sta constraints), with uncommitted changes)
sta_comma := ,

# layouts: the latest stage that each level's flow has written
STA_STAGES := final.odb routed.odb cts.odb placed.odb
STA_LINK_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/pob_link/,$(STA_STAGES))))
STA_TOP_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/pob_top/,$(STA_STAGES))))
STA_LINK_PLACED ?= $(BUILD)/pob_link/placed.odb
STA_LINK_CTS ?= $(BUILD)/pob_link/cts.odb
STA_TOP_PLACED ?= $(BUILD)/pob_top/placed.odb

# flat inputs: final netlist and SPEF of each level's sign-off run, else of its flow's final stage
STA_TOP_DIR ?= $(BUILD)/signoff/pob_top
STA_LINK_DIR ?= $(BUILD)/signoff/pob_link
STA_TOP_LAYOUT ?= $(BUILD)/pob_top
STA_LINK_LAYOUT ?= $(BUILD)/pob_link
STA_FLAT_INPUTS = STA_TOP_DIR=$(STA_TOP_DIR)$(sta_comma)STA_LINK_DIR=$(STA_LINK_DIR)$(sta_comma)STA_TOP_LAYOUT=$(STA_TOP_LAYOUT)$(sta_comma)STA_LINK_LAYOUT=$(STA_LINK_LAYOUT)

STA_CHECKS := sta-gray sta-clock-link sta-clock-flat sta-flat sta-slvt sta-layers sta-ir
STA_FAULTS := sta-gray-fails sta-clock-fails sta-clock-flat-fails sta-flat-fails sta-slvt-fails sta-layers-fails sta-ir-fails

.PHONY: sta-checks sta-fails $(STA_CHECKS) $(STA_FAULTS) sta-placed-netlists sta-flat-placed

# Run every check, even after a failure, and fail at the end if one failed.
sta-checks sta-fails:
	@mkdir -p $(STA_BUILD)
	@rm -f $(STA_BUILD)/$@.new
	@failed=0; \
	for check in $(if $(filter sta-checks,$@),$(STA_CHECKS),$(STA_FAULTS)); do \
	  echo "$@: $$check started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$check $$result" >> $(STA_BUILD)/$@.new; \
	done; \
	mv $(STA_BUILD)/$@.new $(STA_BUILD)/$@.txt; \
	cat $(STA_BUILD)/$@.txt; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS"

# run sessions of one check
# Each session writes its rows to a file, and the collector fails on a session that left none.
# $(1) check, $(2) title, $(3) sessions as NAME:VARIABLES, $(4) tool and script
define sta_sessions
	@mkdir -p $(STA_BUILD)/$(1)
	@rm -f $(STA_BUILD)/$(1)/*.tsv
	@for session in $(3); do \
	  name=$${session%%:*}; \
	  echo "$(1): session $$name"; \
	  env $$(echo $${session#*:} | tr ',' ' ') STA_RESULTS=$(STA_BUILD)/$(1)/$$name.tsv \
	    $(4) > $(STA_BUILD)/$(1)/$$name.log 2>&1; \
	  grep -E "^$(notdir $(basename $(lastword $(4)))): " $(STA_BUILD)/$(1)/$$name.log || true; \
	done
	$(STA_COLLECT) $(1) "$(2), $(STA_SOURCE)" $(STA_BUILD)/$(1).rpt \
	  $(foreach session,$(3),$(STA_BUILD)/$(1)/$(firstword $(subst :, ,$(session))).tsv)
endef

# Gray pointer buses, one session a corner
sta-gray:
	$(call sta_sessions,gray_skew,Gray pointer bus skew of pob_link,\
	  $(foreach corner,ss tt ff,$(corner):STA_CORNER=$(corner)$(sta_comma)STA_DB=$(STA_LINK_DB)$(sta_comma)STA_LINK_DIR=$(STA_LINK_DIR)),\
	  $(STA_OPENROAD) $(STA_SCRIPTS)/gray_skew.tcl)

# partition clock trees, one session a mode and corner
sta-clock-link:
	$(call sta_sessions,clock_link,Clock skew and insertion of pob_link,\
	  $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner):STA_SCOPE=link$(sta_comma)STA_MODE=$(mode)$(sta_comma)STA_CORNER=$(corner)$(sta_comma)STA_SDC=constraints/pob_link.$(mode).sdc$(sta_comma)STA_DB=$(STA_LINK_DB)$(sta_comma)STA_LINK_DIR=$(STA_LINK_DIR)$(sta_comma)STA_EXTRA_SDC=$(STA_EXTRA_SDC))),\
	  $(STA_OPENROAD) $(STA_SCRIPTS)/clock_tree.tcl)

# core clock across the top and its partitions
sta-clock-flat:
	$(call sta_sessions,clock_flat,Core clock skew and insertion over pob_top and its partitions,\
	  $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner):STA_SCOPE=flat$(sta_comma)STA_MODE=$(mode)$(sta_comma)STA_CORNER=$(corner)$(sta_comma)STA_SDC=constraints/pob_top.$(mode).sdc$(sta_comma)$(STA_FLAT_INPUTS))),\
	  $(STA_STA) $(STA_SCRIPTS)/clock_tree.tcl)

# flat timing, one session a mode and corner
sta-flat:
	$(call sta_sessions,flat_timing,Flat timing of pob_top and its partitions,\
	  $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner):STA_MODE=$(mode)$(sta_comma)STA_CORNER=$(corner)$(sta_comma)STA_SDC=constraints/pob_top.$(mode).sdc$(sta_comma)$(STA_FLAT_INPUTS))),\
	  $(STA_STA) $(STA_SCRIPTS)/flat_timing.tcl)

# SLVT share of cells
sta-slvt:
	$(call sta_sessions,slvt_share,SLVT share of cells,\
	  all:STA_LINK_DB=$(STA_LINK_DB)$(sta_comma)STA_TOP_DB=$(STA_TOP_DB),\
	  $(STA_OPENROAD) $(STA_SCRIPTS)/slvt_share.tcl)

# routing layers and the M7 reserve
sta-layers:
	$(call sta_sessions,routing_layers,Routing layers and the M7 reserve,\
	  all:STA_LINK_DB=$(STA_LINK_DB)$(sta_comma)STA_TOP_DB=$(STA_TOP_DB)$(sta_comma)STA_RESERVE_DB=$(STA_TOP_DB),\
	  $(STA_OPENROAD) $(STA_SCRIPTS)/routing_layers.tcl)

# IR drop of both levels added per rail
sta-ir:
	$(call sta_sessions,ir_sum,Static IR drop of both levels,\
	  all:STA_TOP_REPORT=$(STA_TOP_DIR)/report.json$(sta_comma)STA_LINK_REPORT=$(STA_LINK_DIR)/report.json,\
	  tclsh $(STA_SCRIPTS)/ir_sum.tcl)

# netlists and estimated SPEFs of the placed levels
# These let the flat scripts run before the final layouts exist. Their figures are estimates with ideal
# clocks and are never a sign-off result.
STA_PLACED := $(STA_BUILD)/placed
sta-placed-netlists:
	@mkdir -p $(STA_PLACED)
	STA_DB=$(STA_LINK_PLACED) STA_OUT=$(STA_PLACED)/pob_link $(STA_OPENROAD) $(STA_SCRIPTS)/placed_netlist.tcl > $(STA_PLACED)/pob_link.log 2>&1
	STA_DB=$(STA_TOP_PLACED) STA_OUT=$(STA_PLACED)/pob_top STA_VIEWS=$(BUILD)/pob_link/views \
	  $(STA_OPENROAD) $(STA_SCRIPTS)/placed_netlist.tcl > $(STA_PLACED)/pob_top.log 2>&1
	@tail -1 $(STA_PLACED)/pob_top.log

sta-flat-placed:
	$(MAKE) --no-print-directory sta-flat STA_TOP_DIR=$(STA_PLACED)/pob_top STA_LINK_DIR=$(STA_PLACED)/pob_link \
	  STA_TOP_LAYOUT=none STA_LINK_LAYOUT=none STA_BUILD=$(STA_BUILD)/on_placed

# expect a failure
# $(1) target, $(2) log, $(3) pattern that the failure must show, $(4) words for the fault
define sta_expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
	  echo "$@: the check passed $(4)"; exit 1; fi
	@grep -Eq '$(3)' $(2) || { echo "$@: the check failed, but not on $(4)"; tail -5 $(2); exit 1; }
	@grep -E '$(3)' $(2) | head -3
	@echo "$@: $(4) was caught as expected"
endef

# a Gray bus bit drawn across the partition
sta-gray-fails:
	@mkdir -p $(STA_CASES)
	CASE_SOURCE=$(STA_LINK_PLACED) CASE_DB=$(STA_CASES)/gray_far_stage.odb $(STA_OPENROAD) tests/cases/gray_far_stage.tcl
	$(call sta_expect_failure,sta-gray STA_LINK_DB=$(STA_CASES)/gray_far_stage.odb STA_BUILD=$(STA_CASES),$(STA_CASES)/gray_far_stage.log,u_tx/u_write_ptr .* spread .* FAIL,a bus with one bit across the partition)

# a lane register clocked from the root of its tree, and a clock-path slew limit that the tree misses
sta-clock-fails:
	@mkdir -p $(STA_CASES)
	CASE_SOURCE=$(STA_LINK_CTS) CASE_DB=$(STA_CASES)/clock_root_register.odb $(STA_OPENROAD) tests/cases/clock_root_register.tcl
	$(call sta_expect_failure,sta-clock-link STA_LINK_DB=$(STA_CASES)/clock_root_register.odb STA_BUILD=$(STA_CASES),$(STA_CASES)/clock_root_register.log,rx_clk_0 tree skew .* FAIL,a lane register clocked from the root of its tree)
	$(call sta_expect_failure,sta-clock-link STA_LINK_DB=$(STA_LINK_CTS) STA_EXTRA_SDC=tests/cases/clock_slew_limit.sdc STA_BUILD=$(STA_CASES)/slew,$(STA_CASES)/clock_slew_limit.log,clock slew .* FAIL,a clock-path slew limit that the tree misses)

# lane 0 of link 0 clocked from the core_clk port, on the top's final netlist
sta-clock-flat-fails:
	@mkdir -p $(STA_CASES)
	CASE_TOP_DIR=$(STA_TOP_DIR) CASE_TOP_LAYOUT=$(STA_TOP_LAYOUT) CASE_DIR=$(STA_CASES)/flat_lane_on_core/pob_top \
	  tclsh tests/cases/flat_lane_on_core.tcl
	$(call sta_expect_failure,sta-clock-flat STA_TOP_DIR=$(STA_CASES)/flat_lane_on_core/pob_top STA_TOP_LAYOUT=none \
	  STA_BUILD=$(STA_CASES)/flat_lane_on_core,$(STA_CASES)/flat_lane_on_core.log,func_ss +core_clk tree skew .* FAIL,a lane of link 0 clocked from the core_clk port)

# the top's SPEF given as the partition's
sta-flat-fails:
	@test -f $(STA_PLACED)/pob_top/layout/final.v || $(MAKE) --no-print-directory sta-placed-netlists
	@rm -rf $(STA_CASES)/flat_wrong_spef
	@mkdir -p $(STA_CASES)/flat_wrong_spef/pob_link/layout $(STA_CASES)/flat_wrong_spef/pob_link/parasitics
	ln -s $(abspath $(STA_PLACED)/pob_link/layout/final.v) $(STA_CASES)/flat_wrong_spef/pob_link/layout/final.v
	for corner in SS FF; do ln -s $(abspath $(STA_PLACED)/pob_top/parasitics/SS.spef) $(STA_CASES)/flat_wrong_spef/pob_link/parasitics/$$corner.spef; done
	$(call sta_expect_failure,sta-flat STA_TOP_DIR=$(STA_PLACED)/pob_top STA_LINK_DIR=$(STA_CASES)/flat_wrong_spef/pob_link \
	  STA_TOP_LAYOUT=none STA_LINK_LAYOUT=none STA_BUILD=$(STA_CASES)/flat_wrong_spef,$(STA_CASES)/flat_wrong_spef.log,u_link0 SPEF .* FAIL,a partition SPEF of another design)

# a third of the partition's cells on SLVT
sta-slvt-fails:
	@mkdir -p $(STA_CASES)
	CASE_SOURCE=$(STA_LINK_DB) CASE_DB=$(STA_CASES)/slvt_swap.odb FLOW_HOME=$(FLOW_HOME) $(STA_OPENROAD) tests/cases/slvt_swap.tcl
	$(call sta_expect_failure,sta-slvt STA_LINK_DB=$(STA_CASES)/slvt_swap.odb STA_BUILD=$(STA_CASES),$(STA_CASES)/slvt_swap.log,pob_link .* FAIL,a partition a third on SLVT)

# a partition net on M7 and a top with half its M7 blockages removed
sta-layers-fails:
	@mkdir -p $(STA_CASES)
	CASE_LINK_SOURCE=$(STA_LINK_DB) CASE_TOP_SOURCE=$(STA_TOP_DB) CASE_LINK_DB=$(STA_CASES)/link_m7.odb \
	  CASE_TOP_DB=$(STA_CASES)/top_reserve.odb $(STA_OPENROAD) tests/cases/routing_faults.tcl
	$(call sta_expect_failure,sta-layers STA_LINK_DB=$(STA_CASES)/link_m7.odb STA_TOP_DB=$(STA_CASES)/top_reserve.odb STA_BUILD=$(STA_CASES),$(STA_CASES)/routing_faults.log,pob_link shapes above M6 .* FAIL,a partition wire on M7)
	@grep -E 'M7 tracks kept free .* FAIL' $(STA_CASES)/routing_faults.log || { echo "$@: the thinned M7 reserve was not caught"; exit 1; }

# a top over its share of the drop and a partition report without a VSS figure
sta-ir-fails:
	$(call sta_expect_failure,sta-ir STA_TOP_DIR=tests/cases/ir_over/pob_top STA_LINK_DIR=tests/cases/ir_over/pob_link STA_BUILD=$(STA_CASES),$(STA_CASES)/ir_over.log,VDD sum .* FAIL,a VDD drop of 2.1% over both levels)
	@grep -E 'VSS sum .* FAIL' $(STA_CASES)/ir_over.log || { echo "$@: the missing VSS figure was not caught"; exit 1; }

# partition port budgets of the interface document against the constraints and sign-off configuration
.PHONY: check-port-budgets check-port-budgets-fails
check-port-budgets:
	python3 scripts/check_port_budgets.py --doc doc/interface.rst --config signoff/pob_link.toml \
	  --sdc func=constraints/pob_link.func.sdc --sdc shift=constraints/pob_link.shift.sdc --rtl rtl/link/pob_link.sv

# a copy of the table with the rdc_ready budget lowered to 650 ps
check-port-budgets-fails:
	@mkdir -p $(STA_CASES)
	awk '/^   \* - ``rdc_ready``$$/ { row = 1 } row && /^     - 700$$/ { sub(/700/, "650"); row = 0; changed = 1 } { print } \
	  END { exit !changed }' doc/interface.rst > $(STA_CASES)/port_budgets.rst
	@if python3 scripts/check_port_budgets.py --doc $(STA_CASES)/port_budgets.rst > $(STA_CASES)/port_budgets.log 2>&1; then \
	  echo "$@: the check passed a table with a changed budget"; exit 1; fi
	@grep -q 'rdc_ready .* the table.s 650' $(STA_CASES)/port_budgets.log || \
	  { echo "$@: the check failed, but not on rdc_ready"; tail -5 $(STA_CASES)/port_budgets.log; exit 1; }
	@if grep 'FAIL func: ' $(STA_CASES)/port_budgets.log | grep -v 'rdc_ready'; then \
	  echo "$@: the check failed on other ports too"; exit 1; fi
	@grep 'FAIL' $(STA_CASES)/port_budgets.log
	@echo "$@: the changed rdc_ready budget was caught as expected"

# top side of every partition pin on a top layout
PORT_DISTANCES_DB ?= $(BUILD)/pob_top/final.odb
.PHONY: port-distances
port-distances:
	PORT_DB=$(PORT_DISTANCES_DB) PORT_REPORT=$(BUILD)/port_distances.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/port_distances.tcl
