# Setup ECO on the routed layout

# The routed repair runs again on its own result and extraction, with setup repair at the top as well.
# At the top it is the last stage before fill: the top's setup misses are few by then, while a setup
# repair at global route ran 25 minutes without a pass (top-r2).
set ::eco_input eco
set ::eco_output setup_eco
source [file join [file dirname [info script]] route_hold.tcl]
