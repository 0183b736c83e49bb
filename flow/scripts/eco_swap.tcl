# ECO: banned cell swap

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/eco_common.tcl
read_corners
read_db [setting ECO_START]

set block [ord::get_db_block]
set report $results_dir/reports/1_swap.rpt
file delete $report $results_dir/reports/1_swap_nets.txt

# Read the kit update's list
set channel [open [setting ECO_BANNED]]
set banned [split [string trim [read $channel]] "\n"]
close $channel
report_line $report "Banned masters: [llength $banned], from [setting ECO_BANNED]"

# Describe a cell by its pins and output functions
proc cell_function {cell} {
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend pins [list [get_name $pin] [get_property $pin direction] [$pin function]]
  }
  return [lsort $pins]
}

proc allowed {name} {
  global banned
  if {$name in $banned} {
    return 0
  }
  foreach pattern [setting PNR_DONT_USE] {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc vt_of {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

# Group the slow corner's allowed cells by function
set by_function [dict create]
foreach cell [get_lib_cells -quiet */*] {
  set name [get_name $cell]
  if {[dict exists $by_function seen $name] || ![allowed $name]} {
    continue
  }
  dict set by_function seen $name 1
  dict lappend by_function [cell_function $cell] $name
}

# Pick the replacement: the same Vt first, then the smallest area that is
# not below the banned cell's, then the closest below it
proc replacement {master} {
  global by_function
  set cell [lindex [get_lib_cells */$master] 0]
  if {$cell eq ""} {
    error "no Liberty cell for $master"
  }
  set key [cell_function $cell]
  if {![dict exists $by_function $key]} {
    return ""
  }
  set area [get_property $cell area]
  set ranked {}
  foreach name [dict get $by_function $key] {
    set other [lindex [get_lib_cells */$name] 0]
    set delta [expr {[get_property $other area] - $area}]
    lappend ranked [list [expr {[vt_of $name] ne [vt_of $master]}] [expr {$delta < 0}] [expr {abs($delta)}] $name]
  }
  return [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $ranked]]] 0 3]
}

# Swap every banned instance
set before [eco_snapshot]
set swaps [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  set target [replacement $master]
  if {$target eq ""} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  dict lappend swaps "$master $target" [$inst getName]
}
if {[llength $missing] > 0} {
  error "[llength $missing] banned instances have no allowed cell of the same function, such as [lindex $missing 0]"
}

set total 0
if {[dict size $swaps] > 0} {
  remove_fillers
  global_route -start_incremental
  dict for {pair names} $swaps {
    lassign $pair master target
    foreach name $names {
      replace_cell $name $target
    }
  }

  # Legalize the wider cells, moving only them
  eco_legalize $before

  global_connect
  set nets [eco_touched_nets $before]
  global_route -end_incremental -allow_congestion
  set channel [open $results_dir/reports/1_swap_nets.txt w]
  puts $channel [join $nets "\n"]
  close $channel
  report_line $report "Nets to route again: [llength $nets], listed in reports/1_swap_nets.txt"
}

# List each replacement by type and count
report_line $report [format "%-28s %-28s %s" "banned master" replacement instances]
dict for {pair names} $swaps {
  lassign $pair master target
  report_line $report [format "%-28s %-28s %d" $master $target [llength $names]]
  incr total [llength $names]
}
report_line $report "figure banned_replaced $total"

# Check that none is left
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
report_line $report "figure banned_left $left"
if {$left > 0} {
  error "$left banned instances left after the swap"
}

write_stage 1_swap
