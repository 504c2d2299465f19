# Top-level testbench

BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 1.176
BENCH_EMPTY :=
BENCH_SPACE := $(BENCH_EMPTY) $(BENCH_EMPTY)
BENCH_COMMA := ,

# seven parts in one run, since the bench allows twelve runs
BENCH_PARTS := reset_core_alone stale_fences hold_count held_behind_writes latency_max state_reads read_overflow
BENCH_RUNS := workload ordering short_writes reset_each reset_min link_abort errors wrap release_mix reads registers \
  $(subst $(BENCH_SPACE),$(BENCH_COMMA),$(BENCH_PARTS))
BENCH_ARGS ?=

# Runs that start with reset_core_alone start from a power-up state of all ones, with no register reset.
BENCH_POWER_UP_ARGS := +verilator+rand+reset+1

# The SRAM models return bad parity at fence index 200 (streams 400 and 401) and on tracker words of
# stream 402 in this run only, as design.json gives its plusargs.
BENCH_ERRORS_ARGS := +fakeram7_256x34_bad_addr=200 +fakeram7_256x32_bad_low=402

BENCH_RTL := rtl/common/pob_pkg.sv \
  $(filter-out rtl/common/pob_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/link/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/macros/*.sv)) \
  $(sort $(wildcard tb/cells/*.v))

BENCH_TB := tb/pob_tb_base_pkg.sv \
  tb/pob_tb_check_pkg.sv \
  tb/pob_tb_partner.sv \
  tb/pob_tb_fabric.sv \
  tb/pob_tb_software.sv \
  tb/pob_tb_tests.sv \
  tb/pob_tb.sv

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/Vpob_tb

$(BENCH_DIR)/obj/Vpob_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pob_tb \
	  --build-jobs 2 -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Each run passes when its last line of its own output is BENCH PASS; Verilator's report lines
# start with "- " and are left out of that test.
bench: $(BENCH_DIR)/obj/Vpob_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  case $$run in errors) faults="$(BENCH_ERRORS_ARGS)";; reset_core_alone*) faults="$(BENCH_POWER_UP_ARGS)";; *) faults="";; esac; \
	  timeout 300 $(BENCH_DIR)/obj/Vpob_tb +test=$$run $$faults $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    printf 'bench %-14s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'bench %-14s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 ERROR $(BENCH_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log || true; \
	exit $$failed

# Workload seeds with the highest hold-queue peaks of seeds 1 to 160. Each must pass and keep the hold
# queue below BENCH_HOLD_LIMIT entries.
BENCH_HOLD_SEEDS := 131 140
BENCH_HOLD_LIMIT ?= 128

.PHONY: bench-hold-seeds
bench-hold-seeds: $(BENCH_DIR)/obj/Vpob_tb
	@failed=0; \
	for seed in $(BENCH_HOLD_SEEDS); do \
	  log=$(BENCH_DIR)/workload_seed$$seed.log; \
	  timeout 300 $< +test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  peak=$$(grep -o 'hold queue peak [0-9]*' $$log | grep -o '[0-9]*$$'); \
	  if [ "$$last" = "BENCH PASS" ] && [ -n "$$peak" ] && [ "$$peak" -lt $(BENCH_HOLD_LIMIT) ]; then \
	    printf 'bench workload +seed=%-4s PASS  hold queue peak %s\n' $$seed $$peak; \
	  else \
	    printf 'bench workload +seed=%-4s FAIL  hold queue peak %s, limit %s, last line: %s\n' $$seed "$$peak" $(BENCH_HOLD_LIMIT) "$$last"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each part of the combined run alone, and reset_core_alone also from random start states
BENCH_START_SEEDS := 1 2 3 4

.PHONY: bench-parts
bench-parts: $(BENCH_DIR)/obj/Vpob_tb
	@failed=0; \
	for run in $(BENCH_PARTS) $(addprefix reset_core_alone/,$(BENCH_START_SEEDS)); do \
	  case $$run in \
	    reset_core_alone) args="+test=$$run $(BENCH_POWER_UP_ARGS)";; \
	    reset_core_alone/*) args="+test=reset_core_alone +verilator+rand+reset+2 +verilator+seed+$${run#*/}";; \
	    *) args="+test=$$run";; \
	  esac; \
	  log=$(BENCH_DIR)/part_$$(echo $$run | tr / _).log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $< $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf 'bench %-20s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'bench %-20s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 ERROR $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
