# Clock-path slew limit below what the tree gives

set_max_transition -clock_path 10 [all_clocks]
