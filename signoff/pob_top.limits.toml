# Ruteng-POB top level: limits of the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic, corrected from the first estimate of 12,000 cells to the
# 37,908 logic cells that the frozen RTL gives after three attempts at the estimate
cells = 38000

[limits]
# the 2% static drop per rail is shared: 1.5% here, 0.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
# every crossing is bounded at 1.0 ns, as the Gray pointer buses are
max_delay_ns = 1.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# 500 MHz lane clocks recovered at +300 ppm
[[timing.clock]]
name = ["link*_rx_clk_*"]
modes = ["func"]
period_ns = 1.9994
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["link*_tx_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# fabric ports: 590 ps outside, against the balanced core clock
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
against = "mean"

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
against = "mean"

# lane inputs: valid 800 ps after the lane clock edge at the pin, 100 ps hold
[[timing.port]]
name = ["link*_rx_data_*", "link*_rx_ctrl_*", "link*_rx_rst_*"]
modes = ["func"]
input_ns = [0.1, 0.8]
against = "pin"

# transmit outputs: 900 ps output delay against the PHY clock at the pin
[[timing.port]]
name = ["link*_tx_valid", "link*_tx_head", "link*_tx_data"]
modes = ["func"]
output_ns = [0.0, 0.9]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# three milliwatts for each SRAM in the drop analysis
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_256x34 = 3.0
fakeregfile_128x64 = 3.0

# sustained workload: one 256-bit request transfer accepted every core cycle
[[goal]]
figure = "bench_accepted_beats_per_kcycle"
min = 1000

# outline at RTL freeze: four 92.88 um partitions with 12 um channels give 407.4 um of width, and the
# partitions' 115.6 um, a strip of port buffers and the band for the SRAM stacks give about 234 um
[[goal]]
figure = "die_area_um2"
max = 95500
