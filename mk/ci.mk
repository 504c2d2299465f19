# Continuous integration

CI_BUILD := $(BUILD)/ci
CI_SIGNOFF := signoff
CI_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

CI_LINK_PLACED := $(BUILD)/pob_link/placed.odb
comma := ,

# Mutants and coverage run with the bench. CI_MUTANTS=0 leaves mutants out for a quicker local run.
CI_MUTANTS ?= 1
CI_FUNCTION = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

CI_BENCH_STEPS := ci-link-bench ci-top-bench
CI_LAYOUT_STEPS := ci-link-place ci-link-early ci-top-early check-floorplan check-floorplan-fails
CI_BUDGET_STEPS := check-port-budgets check-port-budgets-fails
CI_STEPS := ci-lock $(CI_BUDGET_STEPS) $(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS)

.PHONY: ci ci-layout $(CI_STEPS) check-floorplan-top check-floorplan-top-fails

# run one step
# Its output goes to a log of its own, since steps run side by side, and its last lines are shown after it.
define ci_step
	@echo "ci: $(1) started at $$(date +%T)"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) > $(CI_BUILD)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "ci: $(1) ended, last lines of $(CI_BUILD)/$(1).log:"; \
	tail -n 25 $(CI_BUILD)/$(1).log; \
	printf 'ci %-24s %s %5d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee -a $(CI_BUILD)/summary.txt
endef

# The two benches and the layout steps run side by side, each with THREADS threads, and the layout
# steps one after the other. Every step runs, even after a failure, and CI fails at the end if any
# step failed or left no result.
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/summary.txt
	$(call ci_step,ci-lock)
	$(call ci_step,check-port-budgets)
	$(call ci_step,check-port-budgets-fails)
	@$(MAKE) --no-print-directory -j 3 ci-bench-link ci-bench-top ci-layout
	@echo "ci: summary"; \
	cat $(CI_BUILD)/summary.txt; \
	passed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q "^ci $$step  *PASS " $(CI_BUILD)/summary.txt; then passed=$$((passed + 1)); fi; \
	done; \
	echo "$$passed of $(words $(CI_STEPS)) steps passed"; \
	if [ $$passed -ne $(words $(CI_STEPS)) ]; then echo "CI FAIL"; exit 1; fi; \
	echo "CI PASS"

.PHONY: ci-bench-link ci-bench-top
ci-bench-link:
	$(call ci_step,ci-link-bench)

ci-bench-top:
	$(call ci_step,ci-top-bench)

ci-layout:
	$(call ci_step,ci-link-place)
	$(call ci_step,ci-link-early)
	$(call ci_step,ci-top-early)
	$(call ci_step,check-floorplan)
	$(call ci_step,check-floorplan-fails)

# locked limits
ci-lock:
	$(CI_SIGNOFF) lock

# sources and bench
ci-link-bench:
	$(CI_SIGNOFF) run signoff/pob_link.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_BUILD)/pob_link_bench

ci-top-bench:
	$(CI_SIGNOFF) run signoff/pob_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_BUILD)/pob_top_bench

# partition through global placement
ci-link-place:
	$(MAKE) --no-print-directory link-place

# constraints and taps before routing
ci-link-early:
	@test -f $(CI_LINK_PLACED) || { echo "ci-link-early: no placed partition in $(CI_LINK_PLACED)"; exit 1; }
	$(CI_SIGNOFF) run signoff/pob_link.toml --early $(CI_LINK_PLACED) -j $(THREADS) --out $(CI_BUILD)/pob_link_early

# CI stops before routing, so the top is synthesized on views of the placed partition.
CI_VIEWS := FLOW_VIEWS_SOURCE=placed FLOW_VIEWS=$(BUILD)/pob_link/views_placed FLOW_TOP_DIR=$(BUILD)/pob_top_early

ci-top-early:
	$(MAKE) --no-print-directory $(CI_VIEWS) views top-synth
	$(CI_SIGNOFF) run signoff/pob_top.toml --early $(BUILD)/pob_top_early/synth.v -D link_views=$(BUILD)/pob_link/views_placed \
	  -j $(THREADS) --out $(CI_BUILD)/pob_top_early

# floorplan and scan targets
check-floorplan:
	@test -f $(CI_LINK_PLACED) || { echo "check-floorplan: no placed partition in $(CI_LINK_PLACED)"; exit 1; }
	@mkdir -p $(CI_BUILD)
	CHECK_DB=$(CI_LINK_PLACED) $(CI_OPENROAD) -log $(CI_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The top is placed outside CI, so its floorplan check runs on request on the flow's placed database.
CI_TOP_PLACED ?= $(BUILD)/pob_top/placed.odb

check-floorplan-top:
	@test -f $(CI_TOP_PLACED) || { echo "check-floorplan-top: no placed top in $(CI_TOP_PLACED)"; exit 1; }
	@mkdir -p $(CI_BUILD)
	CHECK_DB=$(CI_TOP_PLACED) $(CI_OPENROAD) -log $(CI_BUILD)/check_floorplan_top.log scripts/check_floorplan.tcl

# The check must fail on a top whose lane port meets its partition pin without a buffer.
check-floorplan-top-fails:
	@test -f $(CI_TOP_PLACED) || { echo "check-floorplan-top-fails: no placed top in $(CI_TOP_PLACED)"; exit 1; }
	@mkdir -p $(CI_BUILD)/floorplan_fault
	CHECK_SOURCE=$(CI_TOP_PLACED) CHECK_DB=$(CI_BUILD)/floorplan_fault/unbuffered_port.odb \
	  $(CI_OPENROAD) -log $(CI_BUILD)/floorplan_fault/top_case.log tests/cases/floorplan_unbuffered_port.tcl
	@if CHECK_DB=$(CI_BUILD)/floorplan_fault/unbuffered_port.odb $(CI_OPENROAD) \
	    -log $(CI_BUILD)/floorplan_fault/top_check.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-top-fails: the check passed an unbuffered lane port"; exit 1; \
	fi
	@grep -q '^FAIL port_buffers: 1 of 1088 .*link2_rx_data_1\[7\] meets u_link2' $(CI_BUILD)/floorplan_fault/top_check.log || \
	  { echo "check-floorplan-top-fails: the check failed, but not on the unbuffered port"; exit 1; }
	@grep "^FAIL" $(CI_BUILD)/floorplan_fault/top_check.log
	@echo "check-floorplan-top-fails: the unbuffered port was caught as expected"

# The check must fail on a partition whose issue pin was moved to the south edge.
check-floorplan-fails:
	@test -f $(CI_LINK_PLACED) || { echo "check-floorplan-fails: no placed partition in $(CI_LINK_PLACED)"; exit 1; }
	@mkdir -p $(CI_BUILD)/floorplan_fault
	CHECK_SOURCE=$(CI_LINK_PLACED) CHECK_DB=$(CI_BUILD)/floorplan_fault/wrong_side.odb \
	  $(CI_OPENROAD) -log $(CI_BUILD)/floorplan_fault/case.log tests/cases/floorplan_wrong_side.tcl
	@if CHECK_DB=$(CI_BUILD)/floorplan_fault/wrong_side.odb $(CI_OPENROAD) \
	    -log $(CI_BUILD)/floorplan_fault/check.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-fails: the check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep -q "^FAIL core_pins: .*iss_hdr_valid on south" $(CI_BUILD)/floorplan_fault/check.log || \
	  { echo "check-floorplan-fails: the check failed, but not on the moved pin"; exit 1; }
	@grep "^FAIL core_pins" $(CI_BUILD)/floorplan_fault/check.log
	@echo "check-floorplan-fails: the wrong-side pin was caught as expected"
