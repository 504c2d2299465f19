# Partition crossings in flat timing

# The top's SDC times each partition by its view, so the lane and transmit crossings inside the partitions
# are not in it. Bound them as the partition's SDC does: 1 ns of datapath without clock latency between each
# lane or transmit clock and the core clock, and no hold check between those unrelated edges.
foreach link {0 1 2 3} {
  foreach clock [get_clocks [list link${link}_rx_clk_* link${link}_tx_clk]] {
    set_max_delay 1000 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
  }
}
