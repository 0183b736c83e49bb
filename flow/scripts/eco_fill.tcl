# ECO: filler cells

source [file dirname [info script]]/route_common.tcl
read_stage 3_route

set report $results_dir/reports/4_fill.rpt
file delete $report

filler_placement [setting PNR_FILL_CELLS]
check_placement -verbose
global_connect

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
report_line $report "Filler cells: $fillers"

write_stage 4_fill
