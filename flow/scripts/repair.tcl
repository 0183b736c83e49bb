# Timing repair after the clock tree

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/hold_classes.tcl
read_corners
read_stage 7_cts
read_tree_constraints

set report $results_dir/reports/8_repair.rpt
file delete $report
set_dont_use [setting PNR_DONT_USE]
set_route_layers
estimate_parasitics -placement

proc report_slacks {report when} {
  report_line $report [format "%-7s setup WNS %8.1f ps, TNS %10.1f ps (SS); hold WNS %7.1f ps (SS), %7.1f ps (FF)" \
    $when [setup_wns] [setup_tns] [hold_wns slow] [hold_wns fast]]
}
report_slacks $report before

# Repair slew and load, then setup at SS, then hold at both corners
# without giving back setup
repair_design
if {[setting PNR_REPAIR_SETUP]} {
  repair_timing -setup -setup_margin [setting PNR_SETUP_MARGIN] -verbose
}
# Raise the pass limit, because the repair counts a pass for each endpoint
# that it visits. At the default of 10,000 it stopped after one sweep over
# this netlist's 10,263 failing endpoints, with hold still at -39.7 ps.
# Delay with the kit's RVT buffer, which the rest of the flow leaves out.
# It gives more delay for its area and leaks less than the LVT one.
unset_dont_use [setting PNR_HOLD_BUFFER]
repair_timing -hold -hold_margin [setting PNR_HOLD_MARGIN] -max_passes 1000000 -verbose
set_dont_use [setting PNR_HOLD_BUFFER]

# Legalize the new and resized cells
# The repair's new and resized cells can crowd a dense spot beyond the
# default reach of about 27 um, where 40 cells found no site (DPL-0036, run
# place_origin), so a second try lets the cells that are left move further.
if {[catch {detailed_placement} message]} {
  report_line $report "Legalization at the default reach failed ($message); second try with a reach of [setting PNR_REPAIR_REACH] um"
  detailed_placement -max_displacement [setting PNR_REPAIR_REACH]
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slacks $report after
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_line $report "figure setup_wns_ps [format %.1f [setup_wns]]"
report_line $report "figure setup_tns_ps [format %.1f [setup_tns]]"
report_line $report "figure hold_wns_ps [format %.1f [expr {min([hold_wns slow], [hold_wns fast])}]]"
report_line $report "figure area_um2 [format %.1f [cell_area]]"
hold_buffer_classes $report

write_stage 8_repair
