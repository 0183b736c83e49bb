# Global placement

source [file dirname [info script]]/common.tcl
read_platform_liberty
read_stage 3_pdn
read_constraints

# Keep repair to the allowed cells and the signal layers
set_dont_use [setting PNR_DONT_USE]
set_routing_layers -signal [setting PNR_MIN_LAYER]-[setting PNR_MAX_LAYER]

# Hold named registers inside guide regions
# Each guide is a name, a box in um and the patterns of the instances that
# it holds. The guides hold only during global placement.
proc place_guides {guides} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  foreach guide [split $guides ";"] {
    set guide [string trim $guide]
    if {$guide eq ""} {
      continue
    }
    set patterns [lassign $guide name x0 y0 x1 y1]
    if {[llength $patterns] == 0} {
      error "guide $name names no instances"
    }
    set members {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          break
        }
      }
    }
    set count [llength $members]
    if {$count == 0} {
      error "guide $name matches no instance"
    }
    if {[setting PNR_PLACE_GUIDE_MODE] eq "seed"} {
      seed_guide $members $x0 $y0 $x1 $y1 $scale
      utl::report "Guide $name seeds $count fixed instances in ($x0 $y0) to ($x1 $y1) um"
    } else {
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
        [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
      set group [odb::dbGroup_create $region $name]
      foreach inst $members {
        $group addInst $inst
      }
      utl::report "Guide $name holds $count instances in ($x0 $y0) to ($x1 $y1) um"
    }
  }
}

# Fix a guide's instances on a grid over its box for global placement
# A region keeps every other cell out of its box, which left a hole of the
# box's size in the middle of the core (record place_sets). Fixed seeds
# take only their own area, and the logic around them is pulled in by its
# wires. The seeds are released before detailed placement.
set ::guide_seeds {}
proc seed_guide {members x0 y0 x1 y1 scale} {
  set count [llength $members]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {max(1, int(ceil(sqrt($count * $width / double($height)))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set index 0
  foreach inst $members {
    set x [expr {$x0 + ($index % $columns + 0.5) * $width / $columns}]
    set y [expr {$y0 + ($index / $columns + 0.5) * $height / $rows}]
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setPlacementStatus FIRM
    lappend ::guide_seeds $inst
    incr index
  }
}

if {[setting PNR_PLACE_GUIDES] ne "none"} {
  place_guides [setting PNR_PLACE_GUIDES]
}

# Cap the cell density in boxes for global placement
# Each box is x0 y0 x1 y1 (um) and the share of its rows, in percent, that
# global placement may fill. The rest of each row is taken by fixed
# stand-in cells, spread evenly, which the placer counts like any fixed
# cell; they are removed before anything else is placed. (A partial
# placement blockage would do the same, but the placer also counts its
# area inside the guide region, which then cannot spread.)
set ::density_cells {}
proc place_density_boxes {boxes} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [setting PNR_DENSITY_CELL]]
  if {$master eq "NULL"} {
    error "density cell [setting PNR_DENSITY_CELL] is not in the libraries"
  }
  set width [$master getWidth]
  set count 0
  foreach box [split $boxes ";"] {
    set box [string trim $box]
    if {$box eq ""} {
      continue
    }
    if {[llength $box] != 5} {
      error "density box '$box' is not x0 y0 x1 y1 percent"
    }
    lassign $box x0 y0 x1 y1 percent
    if {$percent <= 0 || $percent >= 100} {
      error "density box '$box' must leave between 0 and 100 percent"
    }
    set bx0 [expr {round($x0 * $scale)}]
    set bx1 [expr {round($x1 * $scale)}]
    set by0 [expr {round($y0 * $scale)}]
    set by1 [expr {round($y1 * $scale)}]
    set step [expr {round($width * 100.0 / (100.0 - $percent))}]
    set placed 0
    set row_index 0
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      if {[$bbox yMin] < $by0 || [$bbox yMax] > $by1} {
        continue
      }
      set site [[$row getSite] getWidth]
      set low [expr {max($bx0, [$bbox xMin])}]
      set high [expr {min($bx1, [$bbox xMax])}]
      # Stagger alternate rows by half a step
      set x [expr {$low + ($row_index % 2) * $step / 2}]
      incr row_index
      while {$x + $width <= $high} {
        set snapped [expr {[$bbox xMin] + (($x - [$bbox xMin] + $site - 1) / $site) * $site}]
        if {$snapped + $width > $high} {
          break
        }
        set inst [odb::dbInst_create $block $master "density_stand_in_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $snapped [$bbox yMin]
        $inst setPlacementStatus FIRM
        lappend ::density_cells $inst
        incr count
        incr placed
        set x [expr {$x + $step}]
      }
    }
    utl::report "Density box ($x0 $y0) to ($x1 $y1) um at most $percent%: $placed stand-in cells"
  }
}

if {[setting PNR_DENSITY_BOXES] ne "none"} {
  place_density_boxes [setting PNR_DENSITY_BOXES]
}

# Buffer every port that switches, then place for timing, and for
# congestion where the settings ask for it. A timing pass rebuffers the
# whole netlist, which takes most of an hour at 170,000 cells, so only one
# is run, and a quick run can leave it out.
buffer_ports
set options [list -density [setting PNR_PLACE_DENSITY]]
if {[setting PNR_TIMING_DRIVEN]} {
  lappend options -timing_driven -timing_driven_net_reweight_overflow [setting PNR_TIMING_OVERFLOW]
}
if {[setting PNR_ROUTABILITY_DRIVEN]} {
  lappend options -routability_driven
}
if {[info exists ::env(PNR_PLACE_OPTIONS)]} {
  lappend options {*}$::env(PNR_PLACE_OPTIONS)
}
global_placement {*}$options
foreach inst $::density_cells {
  odb::dbInst_destroy $inst
}

# Repair slew, capacitance and fanout, the scan enable's above all
estimate_parasitics -placement
repair_design
global_connect

# Check that the buffered netlist is still fully constrained
check_constraints

# Report setup at SS
report_worst_slack -max
report_tns

# Drop the guides once the cells are placed
# The detailed placer keeps every cell outside a group out of a region's
# box, so a guide left in place would push the other cells out of it.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst $::guide_seeds {
  $inst setPlacementStatus PLACED
}

write_stage 4_global_place
