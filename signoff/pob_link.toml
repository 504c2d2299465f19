# pob_link sign-off configuration

include = "signoff/pob_link.limits.toml"
design = "designs/pob_link.json"

# layout folder, which -D layout=... points at another build
[vars]
layout = "build/pob_link"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pob_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_link.shift.sdc"]

# The kit's statetable for the clock gate does not simulate, so the bench and netlists use this model.
[sim]
models = ["tb/cells/ICGx1_ASAP7_75t_L.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# lockup latches of the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain passes from one clock tree to the next through a low-transparent latch on the tree it leaves, which gives the next tree half a scan period of hold margin"

# port budgets
# iss_* and cfg_enable come from the stage 3 registers in the top's centre column, whose
# clock-to-output and route across the band take up to 600 ps
[[timing.port]]
name = ["iss_*", "cfg_enable"]
modes = ["func"]
input_ns = [0.0, 0.6]

# rdc_ready is the first-level grant of the top's response merge, decided in the same cycle
[[timing.port]]
name = ["rdc_ready"]
modes = ["func"]
input_ns = [0.0, 0.7]

# cpl_* is registered at the pin, because the top sets the bitmap bit in the cycle that the completion arrives
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
output_ns = [0.0, 0.85]

# rdc_* and sts_* are registered at the pin, and the top's response merge and link state use them on arrival
[[timing.port]]
name = ["rdc_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# core_rst comes from the top's second retiming stage and only has to reach the partition's first one
[[timing.port]]
name = ["core_rst"]
modes = ["func"]
input_ns = [0.0, 0.6]

# tx_rst comes from the PHY beside the lane pins and keeps the lane inputs' timing
[[timing.port]]
name = ["tx_rst"]
modes = ["func"]
input_ns = [0.1, 0.8]

# scan_out carries no data in func, so its delay only keeps the pin timed until the chains reach it
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# the tester drives and strobes the scan ports at half the 10 ns scan period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# in shift every other port is driven and strobed on the scan clock like the scan ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the lane ports and tx_rst come through the top's strip buffers on the top's own share of the scan
# tree, which the partition's ideal clock pins leave out, so their hold side starts 40 ps early
[[timing.port]]
name = ["rx_data_*", "rx_ctrl_*", "rx_rst_*", "tx_rst"]
modes = ["shift"]
input_ns = [-0.04, 5.0]

# Registers that capture the lane inputs and tx_rst hang on a short branch beside their test
# multiplexer, ahead of the balanced tree, because those inputs are timed from the clock pin and hold
# for only 100 ps after the edge.
[[timing.offset]]
name = ["g_lane*.u_lane/data_pin*", "g_lane*.u_lane/ctrl_pin*", "g_lane*.u_lane/reset_pin*", "u_tx/reset_pin*"]
reason = "capture registers of inputs timed from their clock pin, clocked about 60 ps ahead of the rest of their tree"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_write_ptr*code*", "*u_read_ptr*code*"]
modes = ["func"]
reason = "Gray pointers of the four elastic buffers and the transmit FIFO, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset*flag*", "*_reset*ack*"]
modes = ["func"]
reason = "reset flag and acknowledge of each FIFO half, which tell the far half that this half is in reset and has cleared its pointer"

[[crossing]]
scheme = "reset"
from = ["*reset_pin*", "core_reset"]
modes = ["func"]
reason = "lane and transmit resets captured at their pins, and the retimed core reset, forwarded to the far half of every crossing"

[[crossing]]
scheme = "qualified"
from = ["*stored*", "*_valid_row*"]
modes = ["func"]
reason = "elastic-buffer entries and transmit-FIFO rows with their valid bits, read only behind the synchronized write pointer"

# coverage
[[coverage.exclude]]
module = "pob_fifo_reset"
text = ["default: state_next = HOLD"]
reason = "the state register only ever takes the five listed codes, so no input reaches the default arm"
