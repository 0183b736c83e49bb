# Layout and clock check

# Any error, a missing setting or file included, ends the run with a failure
if {[catch {

source [file dirname [info script]]/../flow/scripts/route_common.tcl

set failures 0
set reported {}
proc result {item status detail} {
  global failures reported
  puts "check_layout: $status $item: $detail"
  dict set reported $item $status
  if {$status eq "FAIL"} {
    incr failures
  }
}

proc note {item detail} {
  puts "check_layout: NOTE $item: $detail"
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Find the modes and the one that this run times. Only the run of the
# first mode, the main one, measures the tree and the cells. Every mode's
# own run measures its clock-path slew.
set modes [dict create]
foreach entry [setting LAYOUT_CHECK_MODES] {
  if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $entry -> name files]} {
    error "LAYOUT_CHECK_MODES entry '$entry' is not NAME=SDC\[,SDC...\]"
  }
  dict set modes $name [split $files ,]
}
set mode [setting LAYOUT_CHECK_MODE]
if {![dict exists $modes $mode]} {
  error "mode $mode is not one of [dict keys $modes]"
}
set main [expr {$mode eq [lindex [dict keys $modes] 0]}]
set expected {}
if {$main} {
  lappend expected liberty constraints "clock pins" "clock insertion" "clock skew" "SLVT share" "banned cells"
}

# List the SDC files of the mode with every file that they source
proc sdc_files {files} {
  set found {}
  set queue $files
  while {[llength $queue] > 0} {
    set queue [lassign $queue file]
    if {$file in $found} {
      continue
    }
    if {![file readable $file]} {
      error "cannot read the SDC file $file"
    }
    lappend found $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line path} [regexp -all -inline -line {^\s*source\s+(.*?)\s*(?:;.*)?$} $text] {
      if {[regexp {[$\[\]{}]} $path] || [llength $path] != 1} {
        error "$file sources '$path', which this check cannot follow"
      }
      lappend queue $path
    }
  }
  return $found
}

# The set_max_transition commands in the files that limit the clock path,
# with continued lines joined. A command that expands its arguments from a
# variable is counted too, because its options cannot be read here.
proc clock_path_commands {files} {
  set commands {}
  foreach file $files {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[string match #* $line] || ![regexp {(^|[\s;\[])set_max_transition\s} $line]} {
        continue
      }
      if {[string match *-clock_path* $line] || [string match {*\{\*\}*} $line]} {
        lappend commands "$file: $line"
      }
    }
  }
  return $commands
}

set mode_files [sdc_files [dict get $modes $mode]]
set slew_commands [clock_path_commands $mode_files]
set slew_item "clock-path slew $mode"
if {[llength $slew_commands] == 0} {
  result $slew_item N/A "no set_max_transition -clock_path in [join [dict get $modes $mode] {, }] or the [expr {[llength $mode_files] - 1}] files that it sources, so the SDC sets no clock-path slew limit to measure"
  if {!$main} {
    puts "check_layout: PASS in mode $mode"
    exit 0
  }
} else {
  foreach command $slew_commands {
    puts "check_layout: clock-path limit in $command"
  }
  lappend expected "$slew_item SS" "$slew_item FF"
}

# Read Liberty of both corners, then the database
set database [setting LAYOUT_CHECK_DB]
if {![file readable $database]} {
  error "cannot read $database"
}
read_corners
puts "check_layout: reading $database"
read_db $database
set block [ord::get_db_block]

# Every master with a signal pin must have a cell in each corner's Liberty
set corner_cells [dict create slow {} fast {}]
set files_read [dict create]
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  dict set files_read [file normalize [get_property $library filename]] $library
}
$libraries finish
foreach corner {slow fast} variable {PNR_SLOW_LIBS PNR_FAST_LIBS} {
  foreach file [setting $variable] {
    set path [file normalize $file]
    if {![dict exists $files_read $path]} {
      error "$file was not read"
    }
    set library [dict get $files_read $path]
    foreach cell [$library find_liberty_cells_matching * 0 0] {
      dict set corner_cells $corner [$cell name] 1
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set missing {}
foreach master [dict keys $masters] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  set corners {}
  foreach corner {slow fast} name {SS FF} {
    if {![dict exists $corner_cells $corner $master]} {
      lappend corners $name
    }
  }
  if {[llength $corners] > 0} {
    lappend missing "$master ([dict get $masters $master] instances, no [join $corners { or }])"
  }
}
result liberty [expr {[llength $missing] ? "FAIL" : "PASS"}] \
  [expr {[llength $missing] ? "[llength $missing] masters in use lack a Liberty cell, such as [join [lrange $missing 0 2] {; }]" : \
    "every master in use has a cell in the [llength [setting PNR_SLOW_LIBS]] SS and [llength [setting PNR_FAST_LIBS]] FF Liberty files"}]

# Record the SDC's clock-path limits as they are set, with their clocks
set clock_limits {}
rename set_max_transition ::check_layout_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set edges {}
    set words {}
    foreach word $args {
      switch -- $word {
        -clock_path - -data_path {}
        -rise { lappend edges rise }
        -fall { lappend edges fall }
        default { lappend words $word }
      }
    }
    if {[llength $edges] == 0} {
      set edges {rise fall}
    }
    lassign $words value objects
    set clocks {}
    foreach object $objects {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        lappend clocks [get_name $object]
      } elseif {$object eq [current_design]} {
        lappend clocks *
      } else {
        error "set_max_transition -clock_path on '$object', which is neither a clock nor the design"
      }
    }
    lappend clock_limits [list $value $edges $clocks]
  }
  uplevel 1 [list ::check_layout_set_max_transition {*}$args]
}

# Read the mode's SDC. A warning fails the main run's item and stops any
# other run.
set sdc [dict get $modes $mode]
set messages ""
foreach file $sdc {
  tee -variable output [list read_sdc $file]
  append messages $output
}
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
if {$main} {
  result constraints [expr {[llength $warnings] ? "FAIL" : "PASS"}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings reading [join $sdc {, }], the first: [lindex $warnings 0]" : "[join $sdc {, }] read with no warning"}]
} elseif {[llength $warnings]} {
  error "[llength $warnings] warnings reading [join $sdc {, }], the first: [lindex $warnings 0]"
}

# Propagate the clocks before the parasitics are estimated, which gives
# an ideal clock's nets no wire at all. The tree's figures are taken
# without the derates, which the timing budget counts on top of them.
set_propagated_clock [all_clocks]
unset_timing_derate

# Annotate the final extraction at both corners, or estimate from the
# placement where a database has none yet
set spef [setting LAYOUT_CHECK_SPEF]
if {$spef eq "placement"} {
  source [setting PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer [setting PNR_CLOCK_WIRE_LAYER]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file readable $spef]} {
    error "cannot read $spef"
  }
  set messages ""
  foreach corner {slow fast} {
    tee -variable output [list read_spef -corner $corner $spef]
    append messages $output
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
  }
  set parasitics [file tail $spef]
}

# Update the timing
sta::worst_slack_cmd max

# The pin transition on which a register or macro pin clocks, "gate" for
# a register that drives a clock itself (a gate or a divider), or ""
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active gate
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latest propagated arrival of each clock at a pin transition, as
# {clock {scene seconds}}, counted from the clock's own edge
proc arrivals {vertex edge} {
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock $scene] || $time > [dict get $found $clock $scene]} {
      dict set found $clock $scene $time
    }
  }
  $paths finish
  return $found
}

if {$main} {
  # Collect the core clock's register and macro clock pins
  set clock [setting PNR_CORE_CLOCK]
  if {[sta::find_clock $clock] eq "NULL"} {
    error "the SDC creates no clock $clock"
  }
  set sinks [dict create]
  set registers 0
  set unclocked {}
  set gates 0
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set macro_masters [lsort -unique $macro_masters]

  # Registers, without the macros, which are counted below
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] liberty_cell] name] in $macro_masters} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq "gate"} {
      incr gates
      continue
    }
    set times [expr {$edge eq "" ? {} : [arrivals $vertex $edge]}]
    if {[dict size $times] == 0} {
      lappend unclocked [get_full_name $pin]
    } elseif {[dict exists $times $clock slow]} {
      dict set sinks [get_full_name $pin] [dict get $times $clock slow]
      incr registers
    }
  }

  # Macro clock pins, each macro with at least one
  set macros 0
  set macro_pins 0
  set lost {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [active_edge $vertex]
      if {$edge in {"" gate}} {
        continue
      }
      set times [arrivals $vertex $edge]
      if {[dict exists $times $clock slow]} {
        dict set sinks [get_full_name $pin] [dict get $times $clock slow]
        incr macro_pins
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend lost [$inst getName]
    }
  }
  set problems {}
  if {$registers == 0} {
    lappend problems "$clock reaches no register clock pin with a propagated arrival"
  }
  if {[llength $lost] > 0} {
    lappend problems "[llength $lost] of $macros macros have no $clock arrival, such as [lindex $lost 0]"
  }
  if {[llength $unclocked] > 0} {
    lappend problems "[llength $unclocked] register clock pins have no propagated clock, such as [lindex $unclocked 0]"
  }
  result "clock pins" [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$registers register and $macro_pins macro clock pins on $clock, every one of $macros macros reached[expr {$gates ? ", $gates registers that drive a clock left out" : ""}]"}]

  # Insertion and skew at SS
  if {[dict size $sinks] > 0} {
    set earliest ""
    set latest ""
    set total 0.0
    dict for {name time} $sinks {
      if {$earliest eq "" || $time < [dict get $sinks $earliest]} {
        set earliest $name
      }
      if {$latest eq "" || $time > [dict get $sinks $latest]} {
        set latest $name
      }
      set total [expr {$total + $time}]
    }
    set low [picoseconds [dict get $sinks $earliest]]
    set high [picoseconds [dict get $sinks $latest]]
    set mean [picoseconds [expr {$total / [dict size $sinks]}]]
    set skew [expr {$high - $low}]
    set insertion_limit [setting LAYOUT_INSERTION_LIMIT]
    set skew_limit [setting LAYOUT_SKEW_LIMIT]
    set basis "$clock at SS in $mode, [dict size $sinks] pins, $parasitics"
    result "clock insertion" [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}] \
      [format "%.1f ps against at most %s ps at %s (%s)" $high $insertion_limit $latest $basis]
    result "clock skew" [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] \
      [format "%.1f ps against at most %s ps, from %.1f ps at %s to %.1f ps at %s" $skew $skew_limit $low $earliest $high $latest]
    note "clock targets" [format "mean arrival %.1f ps; insertion %.1f ps against the %s ps target, skew %.1f ps against the %s ps target" \
      $mean $high [setting PNR_INSERTION_TARGET] $skew [setting PNR_SKEW_TARGET]]
  }

  # SLVT share of the standard cells, taps and fill left out
  set cells 0
  set slvt 0
  set taps 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    switch [$master getType] {
      CORE_WELLTAP { incr taps; continue }
      CORE_SPACER { incr fill; continue }
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cell in $database"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set limit [setting LAYOUT_SLVT_LIMIT]
  result "SLVT share" [expr {$share <= $limit ? "PASS" : "FAIL"}] \
    [format "%.1f%% against at most %s%%, %d SLVT of %d standard cells (%d taps, %d fill cells and %d macros left out)" \
      $share $limit $slvt $cells $taps $fill $macros]

  # Count the kit update's banned cells with the flow's own script, which
  # prints each master's count
  unset -nocomplain ::env(BANNED_DESIGN)
  source [file dirname [info script]]/../flow/scripts/count_banned.tcl
  set counts [banned_count_block $banned_list]
  set banned 0
  dict for {master count} $counts {
    incr banned $count
  }
  result "banned cells" [expr {$banned == 0 ? "PASS" : "FAIL"}] \
    [expr {$banned == 0 ? "no instance of the [llength $banned_list] banned masters" : "$banned found: $counts"}]
}

# Clock-path slew at every clock network pin against the SDC's limits
if {[llength $slew_commands] > 0} {
  if {[llength $clock_limits] == 0} {
    error "[llength $slew_commands] set_max_transition -clock_path commands in the text, none set when the SDC was read"
  }
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no pin on a clock network"
  }
  set clocks_at {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    lappend clocks_at [dict keys [dict merge [arrivals $vertex rise] [arrivals $vertex fall]]]
  }
  foreach scene {slow fast} corner {SS FF} {
    set checked 0
    set over {}
    set worst ""
    set worst_margin ""
    foreach pin $pins reaching $clocks_at {
      set vertex [lindex [$pin vertices] 0]
      foreach limit $clock_limits {
        lassign $limit value edges clocks
        set applies 0
        foreach name $clocks {
          if {$name eq "*" || $name in $reaching} {
            set applies 1
          }
        }
        if {!$applies} {
          continue
        }
        incr checked
        foreach edge $edges {
          set slew [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scenes $scene] max 0 3]
          if {![string is double -strict $slew]} {
            error "no $edge slew at [get_full_name $pin] in $scene: '$slew'"
          }
          set margin [expr {$value - $slew}]
          if {$worst eq "" || $margin < $worst_margin} {
            set worst [format "%s %s %.1f ps against %s ps" [get_full_name $pin] $edge $slew $value]
            set worst_margin $margin
          }
          if {$margin < 0} {
            lappend over [get_full_name $pin]
          }
        }
      }
    }
    if {$checked == 0} {
      error "no clock network pin in $scene is under a clock-path limit"
    }
    set over [lsort -unique $over]
    result "$slew_item $corner" [expr {[llength $over] ? "FAIL" : "PASS"}] \
      [format "%d of %d clock network pins under a limit are over it, worst %s (%s)" [llength $over] $checked $worst $parasitics]
  }
}

# Every item must have been reported
foreach item $expected {
  if {![dict exists $reported $item]} {
    result $item FAIL "not reported"
  }
}

if {$failures > 0} {
  puts "check_layout: FAIL in mode $mode: $failures items"
  exit 1
}
puts "check_layout: PASS in mode $mode"

} message]} {
  puts "check_layout: FAIL: cannot run: $message"
  exit 1
}
exit 0
