# Hand-off views: constraints of one mode

source [file dirname [info script]]/route_common.tcl
read_corners
read_db [setting VIEWS_DB]

foreach corner {slow fast} {
  read_spef -corner $corner [setting VIEWS_SPEF]
}
set ::clock_tree_built 1
read_sdc [setting VIEWS_MODE_SDC]
set_propagated_clock [all_clocks]

set out [setting VIEWS_DIR]/ptb_[setting VIEWS_MODE].sdc
write_sdc -no_timestamp $out
puts "Wrote $out"
