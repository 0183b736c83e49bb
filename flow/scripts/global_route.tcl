# Global route

source [file dirname [info script]]/route_common.tcl
read_corners
read_stage 8_1_slew
read_tree_constraints

set report $results_dir/reports/9_1_global_route.rpt
file delete $report
set_dont_use [setting PNR_DONT_USE]

# Signals on M2 to M7 and clocks on their own layers. M8 and M9 carry only
# the power grid.
set_route_layers
set_global_routing_layer_adjustment [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER] \
  [setting PNR_LAYER_ADJUSTMENT]

# Less capacity in the squares where the detailed router could not place
# the wires that the global route sent through them (PNR_ROUTE_DERATE: x0
# y0 x1 y1 in um and the adjustment on PNR_DERATE_LAYERS, one group of
# five for each square, or none). The global route then takes the wires
# that only cross such a square round it.
set derate [setting PNR_ROUTE_DERATE]
if {$derate ne "none"} {
  if {[llength $derate] % 5 != 0} {
    error "PNR_ROUTE_DERATE needs groups of five numbers: $derate"
  }
  set tech [[ord::get_db] getTech]
  lassign [split [setting PNR_DERATE_LAYERS] -] low high
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  foreach {x0 y0 x1 y1 adjustment} $derate {
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level < $low || $level > $high} {
        continue
      }
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] \
        -layer [$layer getName] -adjustment $adjustment
    }
    report_line $report "Capacity derated by $adjustment on [setting PNR_DERATE_LAYERS] in ($x0, $y0) to ($x1, $y1) um"
  }
}

# The overflow that the router reports on its last congestion table
proc overflow {messages} {
  set total ""
  foreach line [split $messages "\n"] {
    if {[regexp {^\s*Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical sum]} {
      set total $sum
    }
  }
  if {$total eq ""} {
    error "no congestion table found in the router's output"
  }
  return $total
}

# With PNR_CLOCK_NDR_NETS=trunk, keep the rule only on nets that drive
# nothing but clock buffers, above the clock gates, and with none, on no
# net. On a netlist that overflows, the router otherwise drops the rule from
# congested nets a few at a time and starts its iterations again, at one to
# two minutes a round on this netlist.
set trunk_ruled 0
set leaf_freed 0
set rule_nets [setting PNR_CLOCK_NDR_NETS]
if {$rule_nets in {trunk none}} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
    if {$trunk && $rule_nets eq "trunk"} {
      incr trunk_ruled
    } else {
      $net setNonDefaultRule NULL
      incr leaf_freed
    }
  }
  report_line $report "Clock rule kept on $trunk_ruled nets, taken off $leaf_freed nets"
}

# Route, keeping the result even where it overflows, so that the
# congestion report can be read. Note that while overflow is left the
# router drops the clock rule from the congested clock nets a batch at a
# time and starts its iterations again, which takes hours on a database
# that overflows badly.
pin_access
tee -variable messages [list global_route -congestion_report_file $results_dir/reports/9_congestion.rpt \
  -congestion_iterations [setting PNR_CONGESTION_ITERATIONS] -allow_congestion -verbose \
  {*}[setting PNR_GLOBAL_ROUTE_OPTIONS]]
set overflow [overflow $messages]
set dropped [regexp -all {GRT-0273} $messages]
estimate_parasitics -global_routing

proc report_state {report when overflow} {
  report_line $report [format "%-13s overflow %6d; setup WNS %8.1f ps, TNS %10.1f ps (SS); hold WNS %7.1f ps (SS), %7.1f ps (FF)" \
    $when $overflow [setup_wns] [setup_tns] [hold_wns slow] [hold_wns fast]]
}
report_state $report routed $overflow
report_line $report "Clock nets whose double rule the router dropped for congestion: $dropped"

report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_line $report "figure overflow [format %d $overflow]"
report_line $report "figure setup_wns_ps [format %.1f [setup_wns]]"
report_line $report "figure setup_tns_ps [format %.1f [setup_tns]]"
report_line $report "figure hold_wns_ps [format %.1f [expr {min([hold_wns slow], [hold_wns fast])}]]"
report_line $report "figure area_um2 [format %.1f [cell_area]]"

write_stage 9_1_global_route
