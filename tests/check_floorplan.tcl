# Floorplan and scan check

# Any error, a missing setting or file included, ends the run with a failure
if {[catch {

source [file dirname [info script]]/../flow/scripts/common.tcl

set database [setting PNR_CHECK_DB]
if {![file readable $database]} {
  error "cannot read $database"
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Items whose failure is a known miss, written down with its reason beside
# PNR_CHECK_LISTED. A listed item still prints its figures, and a listed
# item that passes fails the check, so the listing goes once it is mended.
set listed {}
foreach name [split [setting PNR_CHECK_LISTED] ";"] {
  set name [string trim $name]
  if {$name ne ""} {
    lappend listed $name
  }
}
set failures 0
set misses 0
set reported {}
proc result {item passed detail} {
  global failures misses listed reported
  lappend reported $item
  set known [expr {[lsearch -exact $listed $item] >= 0}]
  if {$passed && !$known} {
    puts "check_floorplan: PASS $item: $detail"
  } elseif {$passed} {
    puts "check_floorplan: FAIL $item: listed as a miss but passes: $detail"
    incr failures
  } elseif {$known} {
    puts "check_floorplan: MISS (listed) $item: $detail"
    incr misses
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr failures
  }
}

proc box_um {box} {
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]

# Sort the instances
set macros {}
set cells {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  } else {
    lappend cells $inst
  }
}

# Utilization at start, on the database that placement starts from: the
# netlist's cells with their scan flops, and the macros, without taps and
# tie cells. Placement removes and adds buffers, so the placed database
# cannot tell.
set start_database [setting PNR_CHECK_START_DB]
if {![file readable $start_database]} {
  error "cannot read $start_database"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_database
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$inst getSourceType] eq "NONE"} {
    set start_area [expr {$start_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
set start_core [$start_block getCoreArea]
set start_core_area [expr {[micron [$start_core dx]] * [micron [$start_core dy]]}]
set utilization [expr {$start_area / $start_core_area}]
set target [setting PNR_UTILIZATION]
set fits [expr {abs($utilization - $target) <= 0.01}]
result "start utilization" [expr {$fits && $start_core_area == $core_area}] \
  [format "%.2f%% against %.0f%% in %s (cells and macros %.1f um2, core %.1f um2%s)" \
    [expr {100 * $utilization}] [expr {100 * $target}] [file tail $start_database] $start_area \
    $start_core_area [expr {$start_core_area == $core_area ? "" : ", not the placed core"}]]

# Die frozen at RTL freeze
if {[setting PNR_DIE_SIZE] ne "auto"} {
  lassign [setting PNR_DIE_SIZE] frozen_width frozen_height
  result "frozen die" [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um against %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
}

# Outline
set aspect [expr {$die_height / $die_width}]
set target [setting PNR_ASPECT_RATIO]
result "aspect ratio" [expr {abs($aspect - $target) <= 0.005 * $target}] \
  [format "%.3f x %.3f um, %.4f against %.2f" $die_width $die_height $aspect $target]

# Find the macros by name
set lanes {}
set control {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_lane\D*(\d+)} $name -> lane]} {
    dict set lanes $lane $inst
  } else {
    foreach role {u_record_host u_byte_valid u_record_fabric} {
      if {[string match *$role* $name]} {
        dict set control $role $inst
      }
    }
  }
}
result "macro count" [expr {[dict size $lanes] == 8 && [dict size $control] == 3 && [llength $macros] == 11}] \
  "[dict size $lanes] lanes, [dict size $control] control macros, [llength $macros] in all"

# Macro placement: fixed, inside the core, on the grid, apart, and with
# every signal pin on a track of its layer
set grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set positions [$tracks getGridY]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set positions [$tracks getGridX]
    }
    if {[lsearch -exact -integer -sorted $positions $centre] < 0} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}
foreach inst $macros {
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
result "macro placement" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "fixed, in the core, on the grid and tracks, no overlap"}]

# Orientation and arrangement: the lanes in one row on the south strip,
# 0 to 3 facing west and 4 to 7 facing east, in order from west to east
# with a channel between neighbours, and the control macros above the band
# of four lane heights
set problems {}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set channel [expr {[dbu [setting PNR_LANE_CHANNEL]] - [dbu 0.432]}]
set row_bottom ""
set lane_height 0

# Each lane's planned origin, snapped as the macro placement snaps it
proc planned_origin {lane width} {
  set grid 0.432
  set core [[ord::get_db_block] getCoreArea]
  set centre [expr {round(([micron [$core xMin]] + [micron [$core xMax]]) / 2.0 / $grid) * $grid}]
  set half_channel [expr {round([setting PNR_LANE_CHANNEL] / $grid) * $grid / 2.0}]
  set pitch [expr {$width + 2.0 * $half_channel}]
  set offset [expr {$lane < 4 ? -(4 - $lane) * $pitch : ($lane - 4) * $pitch}]
  set x [expr {round(($centre + $half_channel + $offset) / $grid) * $grid}]
  set y [expr {round(([micron [$core yMin]] + [setting PNR_SOUTH_STRIP]) / 2.16) * 2.16}]
  return [list [dbu $x] [dbu $y]]
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $lanes $lane]} {
    lappend problems "lane $lane is missing"
    continue
  }
  set inst [dict get $lanes $lane]
  set box [$inst getBBox]
  set lane_height [$box getDY]
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  } elseif {[$box yMin] != $row_bottom} {
    lappend problems "lane $lane is not in the row of the lanes before it"
  }
  lassign [planned_origin $lane [micron [$box getDX]]] planned_x planned_y
  if {abs([$box xMin] - $planned_x) > [dbu 0.432] || abs([$box yMin] - $planned_y) > [dbu 0.432]} {
    lappend problems [format "lane %d is at (%.3f, %.3f), not at (%.3f, %.3f)" $lane \
      [micron [$box xMin]] [micron [$box yMin]] [micron $planned_x] [micron $planned_y]]
  }
  set expected [expr {$lane < 4 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "lane $lane is [$inst getOrient], not $expected"
  }
  if {([$box xMax] <= $centre) != ($lane < 4)} {
    lappend problems "lane $lane is on the wrong side of the centre"
  }
  if {$lane > 0 && [dict exists $lanes [expr {$lane - 1}]]} {
    set west [[dict get $lanes [expr {$lane - 1}]] getBBox]
    if {[$box xMin] - [$west xMax] < $channel} {
      lappend problems "no channel between lanes [expr {$lane - 1}] and $lane"
    }
  }
}
if {$row_bottom eq ""} {
  set row_bottom [$core yMin]
}
set data_top [expr {$row_bottom + 4 * $lane_height}]
foreach {role expected side} {u_record_host R0 west u_byte_valid MY west u_record_fabric MY east} {
  if {![dict exists $control $role]} {
    lappend problems "$role is missing"
    continue
  }
  set inst [dict get $control $role]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$role is [$inst getOrient], not $expected"
  }
  if {($side eq "west" && [$box xMax] >= $centre) || ($side eq "east" && [$box xMin] <= $centre)} {
    lappend problems "$role is not on the $side side"
  }
  if {[$box yMin] < $data_top} {
    lappend problems "$role is not above the lanes"
  }
}
result "macro orientation" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "lanes 0-3 R0 and 4-7 MY in one row with channels, control macros as planned"}]

# Keep-outs: no standard cell within the halo of a macro
set halo [dbu [setting PNR_MACRO_HALO]]
set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      incr intruders
      set example "[$cell getName] by [$inst getName]"
    }
  }
}
result "macro keep-outs" [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside a $halo nm halo, such as $example" : "no cell within [setting PNR_MACRO_HALO] um of a macro"}]

# Ports: side, layer, lane band, pitch and the clock in the middle
set max_layer [setting PNR_MAX_LAYER]
set lane_bands {}
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$row_bottom + $row * $lane_height}]
  dict set lane_bands $row [list $low [expr {$low + $lane_height}]]
}
set pitch_tracks [dict create M4 [setting PNR_PIN_PITCH_M4] M6 [setting PNR_PIN_PITCH_M6] M5 [setting PNR_PIN_PITCH_M4]]
set problems {}
set positions {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match host_* $name]} {
    set side west
    set layers {M4 M6}
  } elseif {[string match chi_* $name]} {
    set side east
    set layers {M4 M6}
  } else {
    set side south
    set layers {M5}
  }
  switch $side {
    west { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east { set on_side [expr {[$box xMax] == [$die xMax]}] }
    south { set on_side [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$on_side} {
    lappend problems "$name is not on the $side edge"
  }
  if {$layer ni $layers} {
    lappend problems "$name is on $layer, not [join $layers { or }]"
  }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {_dat_(data|be)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / ($bus eq "data" ? 64 : 8)}]
    lassign [dict get $lane_bands [expr {$lane % 4}]] low high
    if {$centre_y < $low || $centre_y > $high} {
      lappend problems "$name is outside the band of lane row [expr {$lane % 4}]"
    }
  } elseif {$side ne "south" && $centre_y < $data_top} {
    lappend problems "$name is below the top of the lanes"
  }
  if {$name eq "core_clk" && abs($centre_x - ([$die xMin] + [$die xMax]) / 2) > [dbu 1.0]} {
    lappend problems "core_clk is not at the middle of the south edge"
  }
  dict lappend positions "$side $layer" [expr {$side eq "south" ? $centre_x : $centre_y}]
}
dict for {key values} $positions {
  lassign $key side layer
  set needed [expr {[dict get $pitch_tracks $layer] * [[$tech findLayer $layer] getPitch]}]
  set values [lsort -integer $values]
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {[lindex $values $index] - [lindex $values [expr {$index - 1}]] < $needed} {
      lappend problems "pins on $layer of the $side edge closer than $needed nm at [micron [lindex $values $index]] um"
      break
    }
  }
}
if {$unplaced > 0} {
  lappend problems "$unplaced ports unplaced"
}
result "ports" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength [$block getBTerms]] ports on their sides, layers, bands and pitch"}]

# Routing layers: the flow's limit is the specification's, and no signal
# pin or wire lies above it
set limits [open signoff/ptb.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $text -> top_layer]} {
  error "no top_layer under \[routing\] in signoff/ptb.limits.toml"
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr above
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
result "signal layers" [expr {$max_layer eq $top_layer && $above == 0}] \
  "flow limit $max_layer, specification's $top_layer, $above signal nets or pins above it"

# Flops: every one is a scan flop except the reset synchronizers' own,
# which have an asynchronous reset that no scan flop offers
set scan_flops {}
set async_flops 0
set other_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $master]} {
    incr async_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend other_flops "[$inst getName] ($master)"
  }
}
set allowed [setting PNR_RESET_SYNC_FLOPS]
result "scan flops" [expr {[llength $other_flops] == 0 && $async_flops <= $allowed && [llength $scan_flops] > 0}] \
  [format "%d scan flops, %d reset synchronizer flops (at most %d), %d others%s" \
    [llength $scan_flops] $async_flops $allowed [llength $other_flops] \
    [expr {[llength $other_flops] ? ", such as [lindex $other_flops 0]" : ""}]]

# Clock domains: trace each scan flop's clock back through buffers,
# inverters and clock gates to its port
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        set input "NULL"
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}
set domains {}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
  dict incr domains [expr {$source eq "" ? "unknown" : $source}]
}
set core_flops [expr {[dict exists $domains core_clk] ? [dict get $domains core_clk] : 0}]
set cfg_flops [expr {[dict exists $domains cfg_clk] ? [dict get $domains cfg_clk] : 0}]
set length [setting PNR_CHAIN_LENGTH]
set core_chains [setting PNR_CORE_CHAINS]
set cfg_chains [setting PNR_CFG_CHAINS]
set core_longest [expr {($core_flops + $core_chains - 1) / $core_chains}]
set cfg_longest [expr {($cfg_flops + $cfg_chains - 1) / $cfg_chains}]
result "scan chains" [expr {[dict size $domains] <= 2 && $core_longest <= $length && $cfg_longest <= $length}] \
  [format "core_clk %d flops in %d chains of at most %d, cfg_clk %d in %d, limit %d a chain (domains: %s)" \
    $core_flops $core_chains $core_longest $cfg_flops $cfg_chains $length $domains]

foreach name $listed {
  if {$name ni $::reported} {
    puts "check_floorplan: FAIL listed item $name is not an item of this check"
    incr failures
  }
}
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures items, $misses listed misses)"
  exit 1
}
if {$misses > 0} {
  puts "check_floorplan: PASS with $misses listed misses"
} else {
  puts "check_floorplan: PASS"
}

} message]} {
  puts "check_floorplan: FAIL: cannot run: $message"
  exit 1
}
exit 0
