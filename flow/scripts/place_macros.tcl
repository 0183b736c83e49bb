# Macro placement

source [file dirname [info script]]/common.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_bottom [micron [$core yMin]]
set core_top [micron [$core yMax]]
set halo [setting PNR_MACRO_HALO]

# Keep macro origins on a 0.432 um grid in x (sites and M5 tracks) and a
# 2.16 um grid in y (rows and M4 tracks), so that every pin lands on a track
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-3s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Find the lanes by name
set lanes [macros_matching *u_lane*]
if {[llength $lanes] != 8} {
  error "expected 8 lane macros, found [llength $lanes]"
}
set macro_width [micron [[[lindex $lanes 0] getMaster] getWidth]]
set macro_height [micron [[[lindex $lanes 0] getMaster] getHeight]]

# Line the lanes up in one row on the south strip, lanes 0 to 3 west of the
# centre facing west and lanes 4 to 7 east of it facing east, each with a pin
# channel on its pin side and one more at the centre. A stack of lanes on
# the centre line left only M6 for west-east wires across the data band.
set center [snap [expr {($core_left + $core_right) / 2.0}] 0.432]
set data_bottom [snap [expr {$core_bottom + [setting PNR_SOUTH_STRIP]}] 2.16]
set channel_width [snap [setting PNR_LANE_CHANNEL] 0.432]
set pitch [expr {$macro_width + $channel_width}]
puts "Lane macros:"
foreach inst $lanes {
  if {![regexp {u_lane\D*(\d+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  if {$lane < 4} {
    set x [expr {$center + $channel_width / 2.0 - (4 - $lane) * $pitch}]
    place $inst [snap $x 0.432] $data_bottom R0
  } else {
    set x [expr {$center + $channel_width / 2.0 + ($lane - 4) * $pitch}]
    place $inst [snap $x 0.432] $data_bottom MY
  }
}

# The control band starts where a stack of four lanes would end, so that
# the header pins keep the north part of the edges
set data_top [expr {$data_bottom + 4 * $macro_height}]

# Centre the control macros in the band above the lanes
set control_bottom [expr {$data_top + $halo}]
set control_y [snap [expr {($control_bottom + $core_top - $macro_height) / 2.0}] 2.16]
if {$control_y < $control_bottom || $control_y + $macro_height + $halo > $core_top} {
  error [format "control band %.2f to %.2f um cannot hold a %.2f um macro with its halo" \
    $control_bottom $core_top $macro_height]
}

# West side: the host record faces the host header logic, and the
# byte-valid macro stands back to back with it, facing the data path
set channel [setting PNR_EDGE_CHANNEL]
set west_x [snap [expr {$core_left + $channel}] 0.432]
set east_x [snap [expr {$core_right - $channel - $macro_width}] 0.432]
puts "Control macros:"
foreach {pattern x orientation} [list \
    *u_record_host* $west_x R0 \
    *u_byte_valid* [expr {$west_x + $macro_width}] MY \
    *u_record_fabric* $east_x MY] {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  place [lindex $found 0] $x $control_y $orientation
}

# Stop on a macro left unplaced, outside the core or on another
set macros [macros_matching *]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] was not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

write_stage 3_place_macros
