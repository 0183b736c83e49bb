# ECO: timing repair on the extraction. The kit-update ECO runs it on the
# swapped database with the updated kit's rules, the frozen flow on its
# routed database with the installed kit's (the post-route repair).

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/eco_common.tcl
read_corners
set stage_in [eco_stage ECO_REPAIR_IN 1_swap]
set stage_out [eco_stage ECO_REPAIR_OUT 2_repair]
read_stage $stage_in
read_tree_constraints

set block [ord::get_db_block]
set report $results_dir/reports/$stage_out.rpt
file delete $report
set_dont_use [setting PNR_DONT_USE]
set_route_layers

# Extract the database once with the platform's rules, and time both
# corners on it
set spef $results_dir/$stage_in.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $results_dir/$stage_in.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_slacks $report before

# Record the clock tree, which the repair must leave in place
proc clock_figures {report when} {
  foreach clock [list [setting PNR_CORE_CLOCK] [setting PNR_CFG_CLOCK]] {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    report_line $report [format "%-7s %-8s insertion %.1f to %.1f ps, spread %.1f ps (SS)" \
      $when $clock $low $high [expr {$high - $low}]]
  }
}
clock_figures $report before

# Keep the clock nets as they are, with no buffer on them. Their cells stay
# free, because a clock gate's enable is a data pin that the repair may
# buffer, and a tree may be resized in place.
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
report_line $report "Clock nets kept: $clock_nets"

# Track the changed nets for the global router. The repair estimates the
# nets from the placement, at the wire RC that the extraction gives for
# them: built from the stored guides, the trees of some nets miss a pin
# (RSZ-0074), and the platform's RC reads the routed load low (8 slew
# violations against 3,397 on one routed snapshot).
remove_fillers
set before [eco_snapshot]
global_route -start_incremental
est::set_parasitics_src placement
eco_calibrate_rc $report
eco_slacks $report estimate

# Repair slew, capacitance and fanout, then setup at SS, then hold at both
# corners without giving back setup. Buffers are not removed, because
# merging two nets' stored routes stops the global router (GRT-0703).
repair_design
if {[setting ECO_REPAIR_SETUP]} {
  repair_timing -setup -repair_tns [setting ECO_SETUP_TNS] -max_passes [setting ECO_SETUP_PASSES] \
    -skip_buffer_removal -verbose
} else {
  report_line $report "Setup repair: not run (ECO_REPAIR_SETUP=0)"
}
# Delay with the RVT buffer that only hold repair may use, as in the flow
unset_dont_use [setting PNR_HOLD_BUFFER]
repair_timing -hold -hold_margin [setting PNR_HOLD_MARGIN] -max_passes [setting ECO_HOLD_PASSES] -verbose
set_dont_use [setting PNR_HOLD_BUFFER]

# Legalize the new and resized cells, moving only them
eco_legalize $before
global_connect

# Take the wires off every net that changed here or in the swap, then
# route them globally
set nets [eco_touched_nets $before]
set swap_list $results_dir/reports/1_swap_nets.txt
if {[file exists $swap_list]} {
  set channel [open $swap_list]
  set nets [lsort -unique [concat $nets [split [string trim [read $channel]] "\n"]]]
  close $channel
}
set destroyed [eco_destroy_wires $nets]
report_line $report "Nets to route again: [llength $nets], wires taken off $destroyed"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_iterations [setting ECO_CONGESTION_ITERATIONS]

set changed [eco_changed_insts $before]
set added 0
foreach inst $changed {
  if {![dict exists $before insts [$inst getName]]} {
    incr added
  }
}
report_line $report "Cells added $added, resized or moved [expr {[llength $changed] - $added}]"
set removed 0
dict for {name record} [dict get $before insts] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
report_line $report "Cells removed: $removed"

eco_slacks $report after
clock_figures $report after
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_line $report "figure setup_wns_ps [format %.1f [setup_wns]]"
report_line $report "figure setup_tns_ps [format %.1f [setup_tns]]"
report_line $report "figure hold_wns_ps [format %.1f [expr {min([hold_wns slow], [hold_wns fast])}]]"
report_line $report "figure area_um2 [format %.1f [cell_area]]"

# Free the clock nets again for later steps
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

write_stage $stage_out
