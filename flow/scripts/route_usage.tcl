# Global-route usage by gcell

# The router keeps no usage map once it ends, so the map is rebuilt from
# the guides it stored: each net counts once in each gcell and layer that
# its guides cover, against the tracks that cross the gcell on that layer.
# Guides are bloated around pins and blockages are not taken off the
# tracks, so the figures run above the router's own in dense pin areas and
# below them over macros.
source [file dirname [info script]]/route_common.tcl
read_db [setting PNR_USAGE_DB]
set output [setting PNR_USAGE_FILE]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the gcell grid
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
puts "route_usage: $columns x $rows gcells"

# Count tracks per gcell on the signal layers
set low [[$tech findLayer [setting PNR_MIN_LAYER]] getRoutingLevel]
set high [[$tech findLayer [setting PNR_MAX_LAYER]] getRoutingLevel]
set capacity [lrepeat [expr {$columns * $rows}] 0.0]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $low || $level > $high} {
    continue
  }
  set pitch [$layer getPitch]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  for {set row 0} {$row < $rows} {incr row} {
    set height [expr {[lindex $ys [expr {$row + 1}]] - [lindex $ys $row]}]
    for {set column 0} {$column < $columns} {incr column} {
      set width [expr {[lindex $xs [expr {$column + 1}]] - [lindex $xs $column]}]
      set tracks [expr {double($horizontal ? $height : $width) / $pitch}]
      lset capacity [expr {$row * $columns + $column}] \
        [expr {[lindex $capacity [expr {$row * $columns + $column}]] + $tracks}]
    }
  }
}

# Count each net once per gcell and layer under its guides
set demand [lrepeat [expr {$columns * $rows}] 0]
set guides 0
foreach net [$block getNets] {
  set covered [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set first_column [lsearch -sorted -integer -bisect $xs [$box xMin]]
    set last_column [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
    set first_row [lsearch -sorted -integer -bisect $ys [$box yMin]]
    set last_row [lsearch -sorted -integer -bisect $ys [expr {[$box yMax] - 1}]]
    for {set row [expr {max(0, $first_row)}]} {$row <= min($last_row, $rows - 1)} {incr row} {
      for {set column [expr {max(0, $first_column)}]} {$column <= min($last_column, $columns - 1)} {incr column} {
        dict set covered $level,[expr {$row * $columns + $column}] 1
      }
    }
  }
  foreach key [dict keys $covered] {
    set index [lindex [split $key ,] 1]
    lset demand $index [expr {[lindex $demand $index] + 1}]
  }
}
puts "route_usage: $guides guides read"

# Write one line per gcell: its lower left corner in um and its usage
set channel [open $output w]
puts $channel "# x_um y_um demand tracks"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    puts $channel [format "%.3f %.3f %d %.1f" [micron [lindex $xs $column]] [micron [lindex $ys $row]] \
      [lindex $demand $index] [lindex $capacity $index]]
  }
}
close $channel
puts "route_usage: wrote $output"
