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
