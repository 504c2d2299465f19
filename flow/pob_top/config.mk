# pob_top synthesis settings

export DESIGN_NAME = pob_top
export DESIGN_NICKNAME = pob_top
export PLATFORM = asap7

# read sources
# pob_link is read from its placed views, so its RTL stays out and slang takes it as a black box.
export VERILOG_FILES = $(POB_ROOT)/rtl/common/pob_pkg.sv \
	$(filter-out %/pob_pkg.sv, $(sort $(wildcard $(POB_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(POB_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(POB_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pob_link

# add macros
POB_SRAMS = fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(POB_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(POB_VIEWS)/pob_link.lef
export ADDITIONAL_LIBS = $(foreach sram,$(POB_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(POB_VIEWS)/pob_link_ss.lib

# Synthesize flat, because mapping across module boundaries absorbs the inverters of the QN-only
# flip-flops and saves about 6% of the cells (runs/top-s3.rst). For cells per unit, run the synthesis
# again with SYNTH_HIERARCHICAL=1 on the make command line and a BUILD of its own; every module is
# then kept.
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Keep the test clock multiplexers as modules, since placement finds them by name to drop their gating
# checks. The front end names each module after its instance.
export SYNTH_KEEP_MODULES = pob_clkmux$$pob_top.u_core_clkmux pob_clkmux$$pob_top.u_reg_clkmux

# map cells
export CORNER = WC
export ASAP7_USE_VT = $(POB_VT)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_MEMORY_MAX_BITS = 16384
