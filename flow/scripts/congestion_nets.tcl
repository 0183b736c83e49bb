# Nets of a congested region
#
# Run: CONGESTION_REPORT=... CONGESTION_DB=... CONGESTION_KIND=Vertical \
#      CONGESTION_BOX="x0 y0 x1 y1" openroad -no_init -exit flow/scripts/congestion_nets.tcl
# Lists how many nets cross the router's overflow markers of one kind inside
# the box (um), how far their pins spread in y, and which named units their
# pins reach. Combinational cells of the flat netlist carry no unit name.

set kind $::env(CONGESTION_KIND)
lassign $::env(CONGESTION_BOX) box_x0 box_y0 box_x1 box_y1

# Collect the nets of the markers inside the box
set report [open $::env(CONGESTION_REPORT)]
set names {}
set marker_kind ""
set marker_nets {}
set markers 0
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (\w+)} $line -> word]} {
    set marker_kind $word
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set marker_nets [regexp -all -inline {net:\S+} $sources]
  } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
    if {$marker_kind eq $kind && $x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1} {
      incr markers
      foreach net $marker_nets {
        dict set names [string range $net 4 end] 1
      }
    }
  }
}
close $report
if {$markers == 0} {
  error "no $kind marker inside the box $::env(CONGESTION_BOX)"
}
puts "$markers $kind markers in the box, [dict size $names] nets"

# Measure each net's pin spread and the units that it reaches
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set spans [dict create]
set units [dict create]
set missing 0
foreach name [dict keys $names] {
  # The report escapes brackets in hierarchical names, as the database
  # does, but not in bus bits
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set low 1e9
  set high -1e9
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set y [expr {[[$inst getBBox] yMin] / 1000.0}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    if {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
      lappend reached $unit
    }
  }
  foreach bterm [$net getBTerms] {
    lappend reached port
  }
  set span [expr {int(($high - $low) / 25) * 25}]
  dict incr spans $span
  foreach unit [lsort -unique $reached] {
    dict incr units $unit
  }
}
if {$missing > 0} {
  error "$missing nets of the report are not in the database"
}

# Report
puts "Pin spread in y (um, 25 um steps), nets:"
foreach span [lsort -integer [dict keys $spans]] {
  puts [format "  %4d to %4d  %6d" $span [expr {$span + 25}] [dict get $spans $span]]
}
puts "Named units reached, nets:"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-18s %6d" $unit [dict get $units $unit]]
}
