# Floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist and constraints
read_platform_lefs
read_platform_liberty
read_verilog [setting PNR_NETLIST]
link_design ptb
read_constraints
check_constraints

# Sum the cell area as it will be after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    continue
  }
  set scan [scan_master $master]
  if {$scan ne ""} {
    set master $scan
    incr flops
  }
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
puts [format "Cells %.1f um2 (%d flops counted as scan flops), macros %.1f um2" \
  $cell_area $flops $macro_area]

# Take the die frozen at RTL freeze, or else size it as width by 1.4 width
# around a core of the target utilization
set utilization [setting PNR_UTILIZATION]
set aspect [setting PNR_ASPECT_RATIO]
set margin [setting PNR_CORE_MARGIN]
if {[setting PNR_DIE_SIZE] ne "auto"} {
  lassign [setting PNR_DIE_SIZE] width frozen_height
  set aspect [expr {$frozen_height / $width}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
}

# Snap the core to whole sites and rows, and the die around it
set site_width 0.054
set row_height 0.270
set core_width [expr {round(($width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($width * $aspect - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
puts [format "Die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_height / $die_width}] \
  [micron [$core dx]] [micron [$core dy]] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Record the outline for the feed-point script
set outline [open $results_dir/OUTLINE w]
puts $outline [format "%.3f %.3f" $die_width $die_height]
close $outline

# Give every tie load its own tie cell
foreach tie_cell [get_lib_cells {*/TIEHIx1_ASAP7_75t_* */TIELOx1_ASAP7_75t_*}] {
  set tie_name [get_name $tie_cell]
  set tie_port [expr {[string match TIEHI* $tie_name] ? "H" : "L"}]
  repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/$tie_name/$tie_port
}

write_stage 2_floorplan
