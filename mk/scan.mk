# Scan engine, hold-queue and tracker unit tests

SCAN_BUILD := $(BUILD)/scan
UNIT_SEED ?= 1
SCAN_RTL := rtl/top/pob_scan_retire.sv rtl/top/pob_scan_fence.sv rtl/top/pob_scan.sv
HOLDQ_RTL := rtl/common/pob_pkg.sv rtl/macros/fakeregfile_128x64.sv rtl/common/pob_ram_128x64.sv \
	rtl/common/pob_icg.sv tb/cells/ICGx1_ASAP7_75t_L.v \
	rtl/top/pob_holdq.sv rtl/top/pob_relflag.sv rtl/top/pob_poison.sv
UNIT_VERILATOR = verilator --binary --timing --assert --quiet-build -j $(THREADS) -Wno-fatal

.PHONY: scan-unit scan-tb holdq-tb scan-depth tracker-bound

scan-unit: scan-tb holdq-tb scan-depth tracker-bound

# simulations
$(SCAN_BUILD)/scan_tb/Vscan_tb: $(SCAN_RTL) tests/unit/scan_tb.sv
	@mkdir -p $(SCAN_BUILD)
	$(UNIT_VERILATOR) --top-module scan_tb -Mdir $(SCAN_BUILD)/scan_tb -o Vscan_tb $^

$(SCAN_BUILD)/holdq_tb/Vholdq_tb: $(HOLDQ_RTL) tests/unit/holdq_tb.sv
	@mkdir -p $(SCAN_BUILD)
	$(UNIT_VERILATOR) --top-module holdq_tb -Mdir $(SCAN_BUILD)/holdq_tb -o Vholdq_tb $^

scan-tb: $(SCAN_BUILD)/scan_tb/Vscan_tb
	bash -o pipefail -c '$< +seed=$(UNIT_SEED) | tee $(SCAN_BUILD)/scan_tb.log'

holdq-tb: $(SCAN_BUILD)/holdq_tb/Vholdq_tb
	bash -o pipefail -c '$< +seed=$(UNIT_SEED) | tee $(SCAN_BUILD)/holdq_tb.log'

# Logic depth in generic gates, after the ABC pass of synth and as written (-noabc). Assertions are removed first.
SCAN_READ = read_slang $(SCAN_RTL) --top $(1); chformal -remove

scan-depth: $(SCAN_RTL)
	@mkdir -p $(SCAN_BUILD)
	yosys -q -l $(SCAN_BUILD)/depth_retire.log \
	  -p '$(call SCAN_READ,pob_scan_retire); synth -top pob_scan_retire; ltp -noff; stat'
	yosys -q -l $(SCAN_BUILD)/depth_retire_noabc.log \
	  -p '$(call SCAN_READ,pob_scan_retire); synth -noabc -top pob_scan_retire; ltp -noff'
	yosys -q -l $(SCAN_BUILD)/depth_fence.log \
	  -p '$(call SCAN_READ,pob_scan_fence); synth -top pob_scan_fence; ltp -noff; stat'
	yosys -q -l $(SCAN_BUILD)/depth_fence_noabc.log \
	  -p '$(call SCAN_READ,pob_scan_fence); synth -noabc -top pob_scan_fence; ltp -noff'
	yosys -q -l $(SCAN_BUILD)/depth_scan.log \
	  -p '$(call SCAN_READ,pob_scan); synth -flatten -top pob_scan; ltp -noff; stat'
	grep -h "Longest topological path" $(SCAN_BUILD)/depth_retire.log $(SCAN_BUILD)/depth_retire_noabc.log \
	  $(SCAN_BUILD)/depth_fence.log $(SCAN_BUILD)/depth_fence_noabc.log $(SCAN_BUILD)/depth_scan.log \
	  | tee $(SCAN_BUILD)/depth.txt
	test $$(wc -l < $(SCAN_BUILD)/depth.txt) -eq 5

# Prove the bound of the tracker's lookup queue. The second task lets the refusal arrive a cycle
# late and must find the overflow.
tracker-bound: rtl/common/pob_pkg.sv rtl/top/pob_tracker.sv tests/unit/tracker_bound.sv tests/unit/tracker_bound.sby
	@mkdir -p $(SCAN_BUILD)
	cd tests/unit && sby -f -d $(abspath $(SCAN_BUILD))/tracker_bound tracker_bound.sby bound
	cd tests/unit && sby -f -d $(abspath $(SCAN_BUILD))/tracker_bound_late tracker_bound.sby late
