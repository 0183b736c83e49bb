# ECO: final database, netlist and timing

source [file dirname [info script]]/route_common.tcl
read_corners
read_stage 4_fill

set block [ord::get_db_block]
set report $results_dir/reports/6_final.rpt
file delete $report

# Write the database, DEF and netlists before extraction, which drops the
# router's patches
global_connect
write_db $results_dir/6_final.partial.odb
write_def $results_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results_dir/6_final.v
puts "Wrote $results_dir/6_final.def and $results_dir/6_final.v"

# Trace the chains: hold buffers may sit on them
set stitched [trace_chains $results_dir/reports/scan_chains.txt "the ECO netlist"]
report_line $report "Scan chains: $stitched flops in [chain_count] chains"

# Extract with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final.spef
}

report_line $report [format "Setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps (SS), %.1f ps (FF)" \
  [setup_wns] [setup_tns] [hold_wns slow] [hold_wns fast]]
report_line $report [format "Slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1

# Report insertion and spread at the flops, SS corner
foreach clock [list [setting PNR_CORE_CLOCK] [setting PNR_CFG_CLOCK]] {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  report_line $report [format "%-8s insertion %.1f to %.1f ps, spread %.1f ps (SS)" $clock $low $high [expr {$high - $low}]]
  if {$clock eq [setting PNR_CORE_CLOCK]} {
    set insertion $high
    set skew [expr {$high - $low}]
  }
}

# Count cells, the SLVT share and the banned cells
set channel [open [setting ECO_BANNED]]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set cells 0
set slvt 0
set banned_found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$master getName] in $banned} {
    incr banned_found
  }
}
report_line $report [format "Cells %d, SLVT %d (%.1f%%), banned %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $banned_found]

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_line $report "figure setup_wns_ps [format %.1f [setup_wns]]"
report_line $report "figure setup_tns_ps [format %.1f [setup_tns]]"
report_line $report "figure hold_wns_ps [format %.1f [expr {min([hold_wns slow], [hold_wns fast])}]]"
report_line $report "figure insertion_ps [format %.1f $insertion]"
report_line $report "figure skew_ps [format %.1f $skew]"
report_line $report "figure banned_cells $banned_found"
report_line $report "figure area_um2 [format %.1f [cell_area]]"

file rename -force $results_dir/6_final.partial.odb $results_dir/6_final.odb
puts "Wrote $results_dir/6_final.odb"
