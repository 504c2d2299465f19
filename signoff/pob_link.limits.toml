# Ruteng-POB link partition: limits of the specification
kind = "block"
kit = "asap7"

# ceiling: twice the partition's estimate of 23,000 cells
cells = 46000

[limits]
# the 2% static drop per rail is shared: 0.5% here, 1.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# every Gray pointer bus and every other crossing is bounded at 1.0 ns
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
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 1.9994
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# lane inputs: valid 800 ps after the lane clock edge at the pin, 100 ps hold
[[timing.port]]
name = ["rx_data_*", "rx_ctrl_*", "rx_rst_*"]
modes = ["func"]
input_ns = [0.1, 0.8]
against = "pin"

# transmit outputs: 900 ps output delay against the PHY clock at the pin
[[timing.port]]
name = ["tx_valid", "tx_head", "tx_data"]
modes = ["func"]
output_ns = [0.0, 0.9]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# outline at RTL freeze: 58% utilization of the partition's cells
[[goal]]
figure = "die_area_um2"
max = 10800
