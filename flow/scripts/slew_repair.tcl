# Slew repair at the routed wire load, before global routing
#
# The routed and extracted banked layout loaded its signal wires about a
# quarter more than the placement estimate at the platform's wire RC
# (ratio 1.285 over the nets of 10 um and more, run route_fix), and left
# 3,347 pins over the slew limit at SS (run final_snapshot). Repair after
# detailed routing needs a second detailed route. So the repair of slew,
# capacitance and fanout is run once more here, with the signal wire's
# resistance and capacitance per micron scaled by PNR_SIGNAL_RC_SCALE, and
# only the new and resized cells are legalized. Hold is repaired after
# it. Setup is not: the scaled estimate reads setup about 116 ps worse than
# the extraction (run route_fix).

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/eco_common.tcl
read_corners
read_stage 8_repair
read_tree_constraints

set block [ord::get_db_block]
set report $results_dir/reports/8_1_slew.rpt
file delete $report
set_dont_use [setting PNR_DONT_USE]
set_route_layers

proc report_state {report when} {
  report_line $report [format "%-7s setup WNS %8.1f ps, TNS %10.1f ps (SS); hold WNS %7.1f ps (SS), %7.1f ps (FF); slew violations %d, capacitance violations %d" \
    $when [setup_wns] [setup_tns] [hold_wns slow] [hold_wns fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -placement
report_state $report platform
set scale [setting PNR_SIGNAL_RC_SCALE]
set scene [sta::find_scene slow]
set resistance [est::wire_signal_resistance $scene]
set capacitance [est::wire_signal_capacitance $scene]
set r_unit [expr {[sta::resistance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
set c_unit [expr {[sta::capacitance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
set_wire_rc -signal -resistance [expr {$resistance * $scale / $r_unit}] \
  -capacitance [expr {$capacitance * $scale / $c_unit}]
estimate_parasitics -placement
report_line $report [format "Signal wire RC scaled by %s: %.4g ohm/um and %.4g fF/um to %.4g and %.4g" \
  $scale [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}] \
  [expr {$resistance * $scale * 1e-6}] [expr {$capacitance * $scale * 1e9}]]
report_state $report scaled

# Keep the clock nets as they are: the tree is built and balanced
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
if {$clock_nets == 0} {
  error "no clock net found in the database"
}

set before [eco_snapshot]
repair_design
# The new buffers sharpen some slews, which takes hold at FF below zero
# (-12.4 ps on the banked layout): repair hold as the repair stage does,
# with the RVT buffer that only hold repair may use
unset_dont_use [setting PNR_HOLD_BUFFER]
repair_timing -hold -hold_margin [setting PNR_HOLD_MARGIN] -max_passes 1000000 -verbose
set_dont_use [setting PNR_HOLD_BUFFER]
eco_legalize $before
global_connect
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

set changed [eco_changed_insts $before]
set added 0
foreach inst $changed {
  if {![dict exists $before insts [$inst getName]]} {
    incr added
  }
}
report_line $report "Cells added $added, resized or moved [expr {[llength $changed] - $added}]"
estimate_parasitics -placement
report_state $report repaired
report_line $report "figure area_um2 [format %.1f [cell_area]]"

write_stage 8_1_slew
