# Early IR drop estimate

source [file dirname [info script]]/common.tcl
read_platform_liberty TT
read_stage 5_detail_place

# Give M8 and M9 the extraction rules' resistance: the platform leaves
# them at zero, which stops the analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Spread the measured power as instance power: each register file at its
# own Liberty figure, clocked at the flow SDC's period, the rest over the
# standard cells by area. Every other net is held still, so Liberty adds
# only the register files' clock pins and leakage.
read_constraints
set_power_activity -global -density 0 -duty 0.5
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]

set total_mw [setting PNR_POWER_MW]
set macros {}
set macros_mw 0.0
set cells {}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_mw [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3] * 1e3}]
    if {$macro_mw < 1.0} {
      error "[$inst getName] has no clock power in its Liberty ($macro_mw mW)"
    }
    lappend macros $inst $macro_mw
    set macros_mw [expr {$macros_mw + $macro_mw}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
set cells_mw [expr {$total_mw - $macros_mw}]
if {$cells_mw <= 0} {
  error "the register files alone take $macros_mw mW of the $total_mw mW"
}
foreach {inst macro_mw} $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw * 1e-3 * $area / $cell_area}]
}
set macro_count [expr {[llength $macros] / 2}]
puts [format "Power: %.1f mW over %d cells by area, %d register files at %.1f mW, %.2f mW of leakage" \
  $cells_mw [expr {[llength $cells] / 2}] $macro_count [expr {$macros_mw / $macro_count}] [expr {$leakage * 1e3}]]

# Feed each rail at the assumed bumps: one every 40 um in each direction,
# the rails 20 um apart, each spread under a 16 um pad on the M9 straps
set die [[ord::get_db_block] getDieArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set supply [setting PNR_SUPPLY_V]
set pitch 40.0
set pad 16.0
set_pdnsim_net_voltage -net VDD -voltage $supply
set drops {}
foreach {net first voltage} [list VDD 20.0 $supply VSS 40.0 0.0] {
  set sources $results_dir/reports/$net.vsrc
  set channel [open $sources w]
  set bumps 0
  for {set x $first} {$x <= $die_width - $pad / 2} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y <= $die_height - $pad / 2} {set y [expr {$y + $pitch}]} {
      puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad $voltage]
      incr bumps
    }
  }
  close $channel
  if {$bumps == 0} {
    error "no $net bump fits on the die"
  }

  tee -variable analysis [list analyze_power_grid -net $net -vsrc $sources \
    -error_file $results_dir/reports/$net.ir_errors.rpt]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $analysis -> worst] \
      || ![regexp {Percentage drop\s*:\s*(\S+) %} $analysis -> percent]} {
    error "no drop found in the analysis of $net"
  }
  dict set drops $net [list $bumps $worst $percent]
}

# Hold the estimate against the specification's limit
set limits [open signoff/ptb.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\[limits\][^\[]*ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
  error "no ir_drop_pct under \[limits\] in signoff/ptb.limits.toml"
}
set report $results_dir/reports/ir_estimate.rpt
set channel [open $report w]
puts $channel "Static IR drop, early estimate on [file tail [setting PNR_RESULTS]]/5_detail_place.odb"
puts $channel "Estimate only: placement database, the measured total spread by cell area"
puts $channel "instead of by instance, and assumed bump positions."
puts $channel ""
puts $channel [format "Power: cells %.1f mW, register files %d x %.1f mW, leakage %.2f mW, at %.2f V" \
  $cells_mw $macro_count [expr {$macros_mw / $macro_count}] [expr {$leakage * 1e3}] $supply]
puts $channel [format "Feed points: bumps every %.0f um, rails %.0f um apart, %.0f um pads on M9" \
  $pitch [expr {$pitch / 2}] $pad]
puts $channel ""
puts $channel [format "%-4s %6s %10s %8s %8s" net bumps "drop (mV)" "drop (%)" "limit (%)"]
dict for {net values} $drops {
  lassign $values bumps worst percent
  puts $channel [format "%-4s %6d %10.2f %8.2f %8.2f%s" $net $bumps [expr {$worst * 1e3}] $percent $limit \
    [expr {$percent > $limit ? "  over the limit" : ""}]]
}
close $channel
puts [exec cat $report]
