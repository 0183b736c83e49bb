# Functional SDC with a Tcl error

source constraints/func.sdc

# Call a command that does not exist, so that reading the SDC stops with an
# error that tests/check_layout.tcl must report as a failure.
set_clock_tree_target core_clk 300
