# Clock-path slew limit below the tree's slews

source constraints/func.sdc

# Limit the core clock's tree to 20 ps, which no ASAP7 tree buffer or clock
# pin reaches at SS, so that tests/check_layout.tcl must measure and refuse it.
set_max_transition -clock_path 20 [get_clocks core_clk]
