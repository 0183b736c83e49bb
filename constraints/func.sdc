# Yenisei-PTB functional mode

source constraints/clocks_func.sdc

# Hold the test controls off: no shift, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports.sdc
source constraints/derate.sdc

# Measure each clock once, since every call walks all registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

source constraints/host.sdc
source constraints/chi.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
