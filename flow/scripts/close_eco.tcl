# Closing ECO on the routed layout

# The routed repair runs a third time, on the setup ECO's result and extraction, in the shift mode:
# routing moved shift-mode hold at top-level inputs below zero after the last repair that saw that
# mode (top-r12: -2.0 ps at SS from scan_in[3], -1.1 ps at FF from fab_req_data[128], 16 endpoints
# in sign-off), and four nets that placement buffered still broke the slew limit at their far loads
# (up to 399.6 ps against 320 ps). This stage repairs hold under scan_clk at both corners and splits
# the slow nets with buffers (buffer_long_nets in route_hold.tcl), and routes the changes. The
# partition's rebuild link-r2 missed shift hold at two lane inputs in the same way (-0.8 ps at FF).
# The partition has no setup ECO, so it starts from the routed repair's result.
set ::env(POB_SDC) [string map {.func.sdc .shift.sdc} $::env(POB_SDC)]
set ::eco_input [expr {$::env(POB_DESIGN) eq "pob_top" ? "setup_eco" : "eco"}]
set ::eco_output close_eco
source [file join [file dirname [info script]] route_hold.tcl]
