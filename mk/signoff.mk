# Full sign-off from a clean build

# make signoff builds both levels to GDS in a folder of its own, which it empties first, signs them off
# and runs the project's own checks. Steps that do not depend on each other run side by side: the
# partition's sign-off beside the top's build, and the checks beside the top's sign-off. Every step runs
# even after another has failed, and the target fails at the end if any step failed. Each step's log,
# result and wall time go to $(SIGNOFF_BUILD)/steps.
SIGNOFF_BUILD ?= $(BUILD)/release
SIGNOFF_STEPS_DIR = $(SIGNOFF_BUILD)/steps
# The partition builds alone, so it takes 14 threads. The top's build shares the machine with the
# partition's sign-off (3 jobs), and the top's sign-off with the project's checks.
SIGNOFF_LINK_THREADS ?= 14
SIGNOFF_TOP_THREADS ?= 12
SIGNOFF_CHECK_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 11
SIGNOFF_STEPS := build-link signoff-link build-top signoff-top checks-sim checks-sta checks-ir checks-floorplan
SIGNOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(SIGNOFF_BUILD)

.PHONY: signoff

signoff:
	rm -rf $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "signoff: started at $$(date +%T) on commit $$(git rev-parse --short HEAD)" | tee $(SIGNOFF_BUILD)/summary.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) $(addprefix $(SIGNOFF_STEPS_DIR)/,$(SIGNOFF_STEPS)); \
	cat $(addprefix $(SIGNOFF_STEPS_DIR)/,$(SIGNOFF_STEPS)) >> $(SIGNOFF_BUILD)/summary.txt; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_BUILD)/summary.txt; \
	cat $(SIGNOFF_BUILD)/summary.txt; \
	if grep -q " FAIL " $(SIGNOFF_BUILD)/summary.txt; then echo "SIGNOFF RUN FAIL"; exit 1; fi; \
	echo "SIGNOFF RUN PASS"

# one step
# $(1) step, $(2) steps it waits for, $(3) command. The step's file holds its result line, and its
# recipe never fails, so that make goes on with the steps that do not wait for it.
define signoff_step
$(SIGNOFF_STEPS_DIR)/$(1): $(addprefix $(SIGNOFF_STEPS_DIR)/,$(2))
	@echo "signoff: $(1) started at $$$$(date +%T)"
	@start=$$$$(date +%s); \
	if ( $(3) ) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf 'signoff %-18s %s %6d s\n' $(1) $$$$result $$$$(( $$$$(date +%s) - start )) | tee $$@
endef

# build the partition to GDS with its views
$(eval $(call signoff_step,build-link,,\
  $(SIGNOFF_MAKE) THREADS=$(SIGNOFF_LINK_THREADS) link-final views $(SIGNOFF_BUILD)/pob_link/views/pob_link.gds))

# sign off the partition beside the top's build
# Both levels are signed off with the release bars, so that an open item fails the step (without them
# an open item exits 0) and the release needs no second sign-off of the same build.
$(eval $(call signoff_step,signoff-link,build-link,\
  signoff run signoff/pob_link.toml -D layout=$(SIGNOFF_BUILD)/pob_link -j $(SIGNOFF_CHECK_JOBS) --release \
    --out $(SIGNOFF_BUILD)/signoff/pob_link))

# build the top to GDS on the partition's views
$(eval $(call signoff_step,build-top,build-link,\
  $(SIGNOFF_MAKE) THREADS=$(SIGNOFF_TOP_THREADS) top-final))

# sign off the top, which reads the partition's report
$(eval $(call signoff_step,signoff-top,build-top signoff-link,\
  signoff run signoff/pob_top.toml -D layout=$(SIGNOFF_BUILD)/pob_top -D link_views=$(SIGNOFF_BUILD)/pob_link/views \
    -D link_report=$(SIGNOFF_BUILD)/signoff/pob_link/report.json -j $(SIGNOFF_TOP_JOBS) --release --out $(SIGNOFF_BUILD)/signoff/pob_top))

# simulate the final netlists beside the top's sign-off
$(eval $(call signoff_step,checks-sim,build-top,$(SIGNOFF_MAKE) checks-sim))

# time the final layouts flat beside the top's sign-off
# The flat checks take the top's final netlist and extraction from its flow, since the top's sign-off
# is still running, and the partition's from its sign-off.
$(eval $(call signoff_step,checks-sta,build-top signoff-link,\
  $(SIGNOFF_MAKE) STA_TOP_DIR=$(SIGNOFF_BUILD)/pob_top/no_signoff sta-checks STA_CHECKS="$(filter-out sta-ir,$(STA_CHECKS))"))

# add the two levels' IR drop, which needs both sign-off reports
$(eval $(call signoff_step,checks-ir,signoff-top signoff-link,$(SIGNOFF_MAKE) sta-ir))

# check both levels' floorplans when placed and on their final layouts
# The partition's utilization band holds for the placed database. release-3 judged it on the final
# one, where the tree and the repairs had taken it to 58.3%.
$(eval $(call signoff_step,checks-floorplan,build-top,\
  for level in pob_link pob_top; do \
    for stage in placed final; do \
      CHECK_DB=$(SIGNOFF_BUILD)/$$$$level/$$$$stage.odb CHECK_STAGE=$$$$stage openroad -no_init -no_splash -threads 1 -exit \
        -log $(SIGNOFF_STEPS_DIR)/floorplan_$$$${level}_$$$$stage.log scripts/check_floorplan.tcl || exit 1; \
    done; \
  done))
