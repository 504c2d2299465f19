# Top level: shell test and synthesis read check

TOP_BUILD := $(BUILD)/top

TOP_COMMON := \
  rtl/common/pob_pkg.sv \
  rtl/common/pob_sync.sv \
  rtl/common/pob_icg.sv \
  rtl/common/pob_clkmux.sv \
  rtl/common/pob_ram_256x32.sv

TOP_UNITS := \
  rtl/top/pob_rsp_arb.sv \
  rtl/top/pob_rsp_merge.sv \
  rtl/top/pob_read_table.sv \
  rtl/top/pob_tracker.sv \
  rtl/top/pob_link_state.sv \
  rtl/top/pob_slice.sv \
  rtl/top/pob_regs.sv \
  rtl/top/pob_top.sv

TOP_MODELS := \
  rtl/macros/fakeram7_256x32.sv \
  tb/cells/ICGx1_ASAP7_75t_L.v

# the ordering core is synthesized, the partition and the macros stay blackboxes
TOP_ORDER ?= $(filter-out $(TOP_UNITS),$(wildcard rtl/top/*.sv)) rtl/common/pob_ram_256x34.sv rtl/common/pob_ram_128x64.sv
TOP_LINK_PORTS ?= $(wildcard rtl/link/*.sv)
TOP_MACROS := $(wildcard rtl/macros/*.sv)

.PHONY: top-shell top-read
sim: top-shell

# The test brings its own stand-ins for pob_order and pob_link.
top-shell: $(TOP_BUILD)/shell/Vtop_shell_tb
	@echo "top-shell: running $<"
	$(TOP_BUILD)/shell/Vtop_shell_tb

$(TOP_BUILD)/shell/Vtop_shell_tb: $(TOP_COMMON) $(TOP_UNITS) $(TOP_MODELS) tests/unit/top_shell_tb.sv mk/top.mk
	@echo "top-shell: building with verilator"
	@mkdir -p $(TOP_BUILD)/shell
	verilator --binary --timing --assert -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --Mdir $(TOP_BUILD)/shell --top-module top_shell_tb -o Vtop_shell_tb \
	  $(TOP_COMMON) $(TOP_MODELS) $(TOP_UNITS) tests/unit/top_shell_tb.sv \
	  > $(TOP_BUILD)/shell/build.log 2>&1 || (tail -40 $(TOP_BUILD)/shell/build.log; exit 1)

top-read: $(TOP_COMMON) $(TOP_UNITS) $(TOP_MACROS) $(TOP_ORDER) $(TOP_LINK_PORTS)
	@echo "top-read: read_slang and synth -top pob_top"
	@mkdir -p $(TOP_BUILD)/read
	yosys -q -l $(TOP_BUILD)/read/yosys.log -p "\
	  read_slang --top pob_top --ignore-assertions \
	    --blackboxed-module pob_link \
	    --blackboxed-module fakeram7_256x32 \
	    --blackboxed-module fakeram7_256x34 \
	    --blackboxed-module fakeregfile_128x64 \
	    --blackboxed-module ICGx1_ASAP7_75t_L \
	    $(TOP_COMMON) $(TOP_MACROS) tb/cells/ICGx1_ASAP7_75t_L.v $(TOP_ORDER) $(TOP_UNITS) $(TOP_LINK_PORTS); \
	  synth -top pob_top; \
	  stat" > /dev/null
	@grep -A12 "=== pob_top ===" $(TOP_BUILD)/read/yosys.log | grep -m1 " cells"
	@echo "top-read: done, log in $(TOP_BUILD)/read/yosys.log"
