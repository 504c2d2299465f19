# Ordering core: unit test and synthesis read check

ORDER_BUILD := $(BUILD)/order

ORDER_COMMON := \
  rtl/common/pob_pkg.sv \
  rtl/common/pob_icg.sv \
  rtl/common/pob_ram_256x34.sv \
  rtl/common/pob_ram_128x64.sv

ORDER_UNITS := \
  rtl/top/pob_pick.sv \
  rtl/top/pob_alloc.sv \
  rtl/top/pob_fence.sv \
  rtl/top/pob_split.sv \
  rtl/top/pob_release.sv \
  rtl/top/pob_scan_retire.sv \
  rtl/top/pob_scan_fence.sv \
  rtl/top/pob_scan.sv \
  rtl/top/pob_holdq.sv \
  rtl/top/pob_relflag.sv \
  rtl/top/pob_poison.sv \
  rtl/top/pob_order.sv

ORDER_MODELS := \
  rtl/macros/fakeram7_256x34.sv \
  rtl/macros/fakeregfile_128x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: order order-read
sim: order

order: $(ORDER_BUILD)/sim/Vorder_tb
	@echo "order: running $<"
	@timeout 300 $(ORDER_BUILD)/sim/Vorder_tb > $(ORDER_BUILD)/sim/run.log 2>&1; status=$$?; \
	  grep -v '^- ' $(ORDER_BUILD)/sim/run.log; \
	  [ $$status -eq 0 ] && grep -v '^- ' $(ORDER_BUILD)/sim/run.log | tail -1 | grep -q '^ORDER PASS$$' \
	  && ! grep -q 'ERROR\|Assertion failed' $(ORDER_BUILD)/sim/run.log

$(ORDER_BUILD)/sim/Vorder_tb: $(ORDER_COMMON) $(ORDER_UNITS) $(ORDER_MODELS) tests/unit/order_tb.sv mk/order.mk
	@echo "order: building with verilator"
	@mkdir -p $(ORDER_BUILD)/sim
	verilator --binary --timing --assert -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(ORDER_BUILD)/sim --top-module order_tb -o Vorder_tb \
	  $(ORDER_COMMON) $(ORDER_MODELS) $(ORDER_UNITS) tests/unit/order_tb.sv \
	  > $(ORDER_BUILD)/sim/build.log 2>&1 || (tail -40 $(ORDER_BUILD)/sim/build.log; exit 1)

order-read: $(ORDER_COMMON) $(ORDER_UNITS) $(ORDER_MODELS)
	@echo "order-read: read_slang and synth -top pob_order"
	@mkdir -p $(ORDER_BUILD)/read
	yosys -q -l $(ORDER_BUILD)/read/yosys.log -p "\
	  read_slang --top pob_order \
	    --blackboxed-module fakeram7_256x34 \
	    --blackboxed-module fakeregfile_128x64 \
	    --blackboxed-module ICGx1_ASAP7_75t_L \
	    $(ORDER_COMMON) $(ORDER_MODELS) $(ORDER_UNITS); \
	  synth -top pob_order; \
	  stat; \
	  ltp -noff" > /dev/null
	@grep -A12 "=== pob_order ===" $(ORDER_BUILD)/read/yosys.log | grep -m1 " cells"
	@grep "Longest topological path" $(ORDER_BUILD)/read/yosys.log | tail -1
	@echo "order-read: done, log in $(ORDER_BUILD)/read/yosys.log"
