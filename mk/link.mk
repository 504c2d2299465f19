# Link partition unit tests and synthesis check

LINK_TEST_BUILD := $(BUILD)/link
LINK_TEST_COMMON := rtl/common/pob_pkg.sv rtl/common/pob_sync.sv rtl/common/pob_icg.sv rtl/common/pob_clkmux.sv
LINK_TEST_RTL := rtl/link/pob_gray_ptr.sv rtl/link/pob_gray_decode.sv rtl/link/pob_fifo_reset.sv \
  rtl/link/pob_link_lane.sv rtl/link/pob_link_deskew.sv rtl/link/pob_link_decode.sv \
  rtl/link/pob_link_rdc.sv rtl/link/pob_link_tx.sv rtl/link/pob_link.sv
LINK_TEST_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v
LINK_TEST_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
LINK_TEST_DEPTHS := 8 10 20

.PHONY: link-test link-gray link-gray-binary link-tb link-tb-receive link-synth-check

sim: link-test

link-test: link-gray link-gray-binary link-tb link-tb-receive

# pointer code
$(LINK_TEST_BUILD)/gray/gray_tb: tests/unit/gray_tb.sv rtl/common/pob_pkg.sv rtl/link/pob_gray_ptr.sv rtl/link/pob_gray_decode.sv
	@mkdir -p $(@D)
	$(LINK_TEST_VERILATOR) --top-module gray_tb -Mdir $(@D) -o gray_tb \
	  rtl/common/pob_pkg.sv rtl/link/pob_gray_ptr.sv rtl/link/pob_gray_decode.sv tests/unit/gray_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Run a test with its output shown and logged, and keep its exit status.
link_test_run = { $(1) 2>&1; echo $$? > $(2).status; } | tee $(2); exit $$(cat $(2).status)

link-gray: $(LINK_TEST_BUILD)/gray/gray_tb
	@$(call link_test_run,$<,$(LINK_TEST_BUILD)/gray/run.log)

# The same check on the plain binary position must fail.
link-gray-binary: $(LINK_TEST_BUILD)/gray/gray_tb
	@echo "gray_tb +binary: expected to fail"
	@if $< +binary > $(LINK_TEST_BUILD)/gray/binary.log 2>&1; then \
	  echo "FAIL: the check passed on a plain binary code"; exit 1; \
	else \
	  grep -m1 -E "FAIL: [0-9]+ errors" $(LINK_TEST_BUILD)/gray/binary.log && echo "PASS: failed as expected"; \
	fi

# partition smoke test, once per elastic-buffer depth
$(LINK_TEST_BUILD)/link_tb_%/link_tb: tests/unit/link_tb.sv $(LINK_TEST_COMMON) $(LINK_TEST_RTL) $(LINK_TEST_CELLS)
	@mkdir -p $(@D)
	$(LINK_TEST_VERILATOR) --top-module link_tb -GEB_DEPTH=$* -Mdir $(@D) -o link_tb \
	  $(LINK_TEST_COMMON) $(LINK_TEST_CELLS) $(LINK_TEST_RTL) tests/unit/link_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

link-tb: $(foreach depth,$(LINK_TEST_DEPTHS),$(LINK_TEST_BUILD)/link_tb_$(depth)/link_tb)
	@echo "link_tb at EB_DEPTH 10, lane clocks +300 ppm"
	@$(call link_test_run,$(LINK_TEST_BUILD)/link_tb_10/link_tb +ppm=300 +verilator+seed+1,$(LINK_TEST_BUILD)/link_tb_10/fast.log)
	@echo "link_tb at EB_DEPTH 10, lane clocks -300 ppm"
	@$(call link_test_run,$(LINK_TEST_BUILD)/link_tb_10/link_tb +ppm=-300 +verilator+seed+2,$(LINK_TEST_BUILD)/link_tb_10/slow.log)
	@echo "link_tb at EB_DEPTH 8, lane clocks -300 ppm"
	@$(call link_test_run,$(LINK_TEST_BUILD)/link_tb_8/link_tb +ppm=-300 +verilator+seed+3,$(LINK_TEST_BUILD)/link_tb_8/run.log)
	@echo "link_tb at EB_DEPTH 20, lane clocks +300 ppm"
	@$(call link_test_run,$(LINK_TEST_BUILD)/link_tb_20/link_tb +ppm=300 +verilator+seed+4,$(LINK_TEST_BUILD)/link_tb_20/run.log)

# receive errors alone: reads that do not fit the read buffer, unknown control words
link-tb-receive: $(LINK_TEST_BUILD)/link_tb_10/link_tb
	@echo "link_tb receive errors at EB_DEPTH 10, lane clocks +300 ppm"
	@$(call link_test_run,$< +receive_errors +ppm=300 +verilator+seed+5,$(LINK_TEST_BUILD)/link_tb_10/receive.log)

# synthesis check, cells and flip-flops per unit
LINK_TEST_SYNTH_DEPTH ?= 10

link-synth-check: $(LINK_TEST_COMMON) $(LINK_TEST_RTL) tests/unit/link_synth.tcl
	@mkdir -p $(LINK_TEST_BUILD)/synth_$(LINK_TEST_SYNTH_DEPTH)
	LINK_SYNTH_DIR=$(LINK_TEST_BUILD)/synth_$(LINK_TEST_SYNTH_DEPTH) LINK_EB_DEPTH=$(LINK_TEST_SYNTH_DEPTH) \
	  LINK_SOURCES="$(LINK_TEST_COMMON) $(LINK_TEST_RTL)" \
	  yosys -q -l $(LINK_TEST_BUILD)/synth_$(LINK_TEST_SYNTH_DEPTH)/yosys.log -c tests/unit/link_synth.tcl
