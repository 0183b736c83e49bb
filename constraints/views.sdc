# Yenisei-PTB hand-off views

source constraints/clocks_func.sdc

# Hold the test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive the data inputs only. A driving cell on a clock port would go into
# every arc of the timing model, and the chip's own clock tree drives the
# ports instead.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports chi_* -filter direction==output]

# Keep the block's own variation margin in the arcs
source constraints/derate.sdc

source constraints/crossings.sdc
