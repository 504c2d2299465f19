# Simulation checks outside sign-off

CHECKS_SIM_DIR := $(BUILD)/checks_sim
CHECKS_SIM_THREADS ?= 2
CHECKS_SIM_ENV = BUILD=$(BUILD) CHECKS_SIM_THREADS=$(CHECKS_SIM_THREADS)

.PHONY: checks-sim checks-sim-fails check-four-state check-four-state-fails check-release-latency \
  check-release-latency-fails check-scan-shift check-scan-shift-link check-scan-shift-top check-scan-shift-fails

# Run every check, even after a failure, and fail at the end if any failed.
checks-sim:
	@failed=0; \
	for check in check-four-state check-release-latency check-scan-shift; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

checks-sim-fails: check-four-state-fails check-release-latency-fails check-scan-shift-fails

# four-state reset check of each level
check-four-state:
	@failed=0; \
	for level in pob_link pob_top; do \
	  $(CHECKS_SIM_ENV) scripts/sim/four_state.sh $$level || failed=1; \
	done; \
	exit $$failed

# The partition with a pointer that has lost its clear must fail, on tx_valid.
check-four-state-fails:
	@mkdir -p $(CHECKS_SIM_DIR)
	@if $(CHECKS_SIM_ENV) FOUR_STATE_TAG=no_reset scripts/sim/four_state.sh pob_link \
	    tests/cases/pob_gray_ptr_no_reset.sv > $(CHECKS_SIM_DIR)/four_state_fails.log 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/four_state_fails.log; \
	  echo "check-four-state-fails: the check passed a pointer without its clear"; exit 1; \
	fi
	@grep -E "stands in for|ERROR tx_valid|^FOUR-STATE" $(CHECKS_SIM_DIR)/four_state_fails.log
	@grep -q "four_state: ERROR tx_valid is" $(CHECKS_SIM_DIR)/four_state_fails.log || \
	  { echo "check-four-state-fails: the check failed, but not on tx_valid"; exit 1; }
	@echo "check-four-state-fails: the lost clear was caught as expected"

# release latency at the partition ports
check-release-latency:
	@$(CHECKS_SIM_ENV) scripts/sim/release_latency.sh

# The same bench with the bound lowered to 5 must fail.
check-release-latency-fails:
	@mkdir -p $(CHECKS_SIM_DIR)
	@if $(CHECKS_SIM_ENV) scripts/sim/release_latency.sh +bound=5 > $(CHECKS_SIM_DIR)/release_latency_fails.log 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/release_latency_fails.log; \
	  echo "check-release-latency-fails: the check passed a bound of 5 cycles"; exit 1; \
	fi
	@grep -E "bound 5, missed|^RELEASE-LATENCY" $(CHECKS_SIM_DIR)/release_latency_fails.log
	@grep -q "bound 5, missed" $(CHECKS_SIM_DIR)/release_latency_fails.log || \
	  { echo "check-release-latency-fails: the check failed, but not on the bound"; exit 1; }
	@echo "check-release-latency-fails: the lowered bound was caught as expected"

# scan shift through every chain of each level
check-scan-shift:
	@failed=0; \
	$(MAKE) --no-print-directory check-scan-shift-link || failed=1; \
	$(MAKE) --no-print-directory check-scan-shift-top || failed=1; \
	exit $$failed

check-scan-shift-link:
	@$(CHECKS_SIM_ENV) scripts/sim/scan_shift.sh pob_link

check-scan-shift-top:
	@$(CHECKS_SIM_ENV) scripts/sim/scan_shift.sh pob_top

# A copy of the partition's netlist with one scan input of chain 1 left open must fail in simulation.
check-scan-shift-fails:
	@mkdir -p $(CHECKS_SIM_DIR)
	@if $(CHECKS_SIM_ENV) scripts/sim/scan_shift.sh pob_link --break 1 > $(CHECKS_SIM_DIR)/scan_shift_fails.log 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/scan_shift_fails.log; \
	  echo "check-scan-shift-fails: the check passed a broken chain"; exit 1; \
	fi
	@grep -E "broke chain|ERROR chain 1|^SCAN-SHIFT" $(CHECKS_SIM_DIR)/scan_shift_fails.log
	@grep -q "scan_shift: ERROR chain 1: " $(CHECKS_SIM_DIR)/scan_shift_fails.log || \
	  { echo "check-scan-shift-fails: the simulation did not fail on chain 1"; exit 1; }
	@echo "check-scan-shift-fails: the broken chain was caught as expected"
