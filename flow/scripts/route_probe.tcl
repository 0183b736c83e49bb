# Congestion probe by global routing

# Route any stage's database once, with few congestion iterations and no
# clock rules, and keep nothing but the congestion report. The router's
# overflow then compares placements and settings within minutes, where the
# full global-route stage takes hours on a database that overflows.
source [file dirname [info script]]/route_common.tcl
read_db [setting PNR_PROBE_DB]
set report_dir [setting PNR_PROBE_DIR]
file mkdir $report_dir

# Take the clock rules off, so that the router does not retry without them
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route_probe: clock rules taken off $ruled nets"

# Route with the stage's layers and adjustment
set_route_layers
set_global_routing_layer_adjustment [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER] \
  [setting PNR_LAYER_ADJUSTMENT]
global_route -congestion_report_file $report_dir/congestion.rpt \
  -congestion_iterations [setting PNR_PROBE_ITERATIONS] -allow_congestion -verbose
