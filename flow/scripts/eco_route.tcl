# ECO: detailed route of the changed nets, in the kit-update ECO and in the
# frozen flow's post-route repair

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/eco_common.tcl
set stage_in [eco_stage ECO_ROUTE_IN 2_repair]
set stage_out [eco_stage ECO_ROUTE_OUT 3_route]
read_stage $stage_in

set report $results_dir/reports/$stage_out.rpt
file delete $report
set passes [setting ECO_ROUTE_ITERATIONS]
report_line $report "At most $passes router passes"

# Route what has no wires and mend what the new wires break. The router can
# stop on a pin without an access point (DRT-1231) on a net that was not
# touched: route_retrying takes that net's wires off too and routes again.
set_thread_count [setting PNR_ROUTE_THREADS]
set_route_layers
proc route {} {
  global results_dir passes stage_out
  detailed_route \
    -output_drc $results_dir/reports/${stage_out}_drc.rpt \
    -output_maze $results_dir/reports/${stage_out}_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter $passes \
    -verbose 1
}
lassign [route_hold_guides] held kept
report_line $report "Guides lent by $held routed nets; $kept nets without wires keep theirs"
route_retrying route $report
report_line $report "Guides put back: [route_restore_guides]"

# Every signal net must have wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    if {$unrouted < 5} {
      puts "Unrouted: [$net getName]"
    }
    incr unrouted
  }
}
report_line $report "Unrouted nets: $unrouted"
report_line $report "figure drc_count [drt::detailed_route_num_drvs]"
if {$unrouted > 0} {
  error "$unrouted nets are left unrouted"
}

write_stage $stage_out
