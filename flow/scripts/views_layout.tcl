# Hand-off views: abstract, netlists and pin order

source [file dirname [info script]]/common.tcl
read_platform_liberty TT
read_db [setting VIEWS_DB]

set block [ord::get_db_block]
set out [setting VIEWS_DIR]

write_abstract_lef $out/ptb.lef

# Write the netlist with every cell, then without the cells that have no
# signal pin (taps and fill)
write_verilog $out/ptb_physical.v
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
write_verilog -remove_cells $physical $out/ptb.v

# Find each signal port's edge from the die boundary nearest its pin. The
# supply ports are straps over the whole block, so their edge is "area".
set die [$block getDieArea]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "port [$bterm getName] has [llength $pins] pins, not one"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] == 0} {
    error "port [$bterm getName] has no pin shape"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [list area 0 [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] $x $y]
    continue
  }
  set distances [list \
    [list W [expr {$x - [$die xMin]}]] [list E [expr {[$die xMax] - $x}]] \
    [list S [expr {$y - [$die yMin]}]] [list N [expr {[$die yMax] - $y}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  set along [expr {$edge in {N S} ? $x : $y}]
  lappend ports [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

# Number the ports along each edge, west to east on N and S and south to
# north on E and W
set channel [open $out/ptb_pins.csv w]
puts $channel "port,direction,edge,layer,order,x_um,y_um"
set counts [dict create]
foreach port [lsort -index 0 [lsort -integer -index 1 $ports]] {
  lassign $port edge along name direction layer x y
  dict incr counts $edge
  puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f" $name $direction $edge $layer [dict get $counts $edge] \
    [micron $x] [micron $y]]
}
foreach port $supplies {
  lassign $port edge along name direction layer x y
  puts $channel [format "%s,%s,%s,%s,0,%.3f,%.3f" $name $direction $edge $layer [micron $x] [micron $y]]
}
close $channel
puts "Wrote $out/ptb_pins.csv: [llength $ports] signal and [llength $supplies] supply ports, [join [lmap {edge count} $counts {string cat $edge " " $count}] {, }]"
