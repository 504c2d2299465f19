# pob_link synthesis settings

export DESIGN_NAME = pob_link
export DESIGN_NICKNAME = pob_link
export PLATFORM = asap7

# read sources
export VERILOG_FILES = $(POB_ROOT)/rtl/common/pob_pkg.sv \
	$(filter-out %/pob_pkg.sv %/pob_ram_256x32.sv %/pob_ram_256x34.sv %/pob_ram_128x64.sv, \
	  $(sort $(wildcard $(POB_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(POB_ROOT)/rtl/link/*.sv))
export SDC_FILE = $(POB_SDC)
export SYNTH_HDL_FRONTEND = slang

# Keep every module so that cells carry their unit's name for the per-unit counts.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# map cells
export CORNER = WC
export ASAP7_USE_VT = $(POB_VT)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The elastic buffers, transmit rows and read buffer are register arrays.
export SYNTH_MEMORY_MAX_BITS = 16384
