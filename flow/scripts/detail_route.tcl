# Detailed route

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/eco_common.tcl

# A route that did not end in its session continues from a database that a
# run of this stage wrote: a snapshot after one of its passes, or the stage's
# own output. The router then treats the wires it finds as its own first
# routing, so its first three passes only add what is missing and mark
# what breaks a rule, and the passes after them mend the marks. On the
# banked layout that is no shortcut: even with the guides held (below), the
# first pass of a continuation took as long as a pass from scratch and
# marked some 2,500 violations on wires that it kept (run
# route_incremental).
if {[info exists ::env(PNR_ROUTE_RESUME)] && $::env(PNR_ROUTE_RESUME) ne ""} {
  set resume $::env(PNR_ROUTE_RESUME)
  if {![file exists $resume]} {
    error "no database $resume to continue the detailed route from"
  }
  read_db $resume
} else {
  set resume ""
  read_stage 9_global_route
}

set report $results_dir/reports/10_detail_route.rpt
file delete $report

# Route only a design that global routing left without overflow and close
# to meeting setup. A long detailed route cannot mend either.
set figures [dict create]
set channel [open $results_dir/reports/9_global_route.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^figure (\S+) (\S+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $channel
foreach name {overflow setup_wns_ps} {
  if {![dict exists $figures $name]} {
    error "the global route report gives no $name"
  }
}
set overflow [dict get $figures overflow]
set wns [dict get $figures setup_wns_ps]
set least [setting PNR_ROUTE_MIN_WNS]
set passes [setting PNR_ROUTE_ITERATIONS]
if {$overflow != 0 || $wns < $least} {
  if {[setting PNR_ROUTE_GATE]} {
    error "global route left overflow $overflow and setup WNS $wns ps, against 0 and $least ps: not routing"
  }
  # Route a failed global route anyway when asked (make signoff asks), so
  # that the layout can be taken to GDS and judged. The run is marked as
  # such in its report, and check-route-gate fails on the same figures.
  report_line $report "Routed over the gate: global route left overflow $overflow and setup WNS $wns ps, against 0 and $least ps"
}
report_line $report "Global route: overflow $overflow, setup WNS $wns ps; at most $passes router passes"
if {$resume ne ""} {
  report_line $report "Continued from $resume"
}

# The marker report of the pass after which a snapshot was written, or of
# the stage's last route for its own output, or PNR_ROUTE_RESUME_MARKERS
proc resume_marker_report {resume} {
  global results_dir
  if {[info exists ::env(PNR_ROUTE_RESUME_MARKERS)] && $::env(PNR_ROUTE_RESUME_MARKERS) ne ""} {
    set file $::env(PNR_ROUTE_RESUME_MARKERS)
  } elseif {[regexp {drt_iter(\d+)\.odb$} $resume -> pass]} {
    set file $results_dir/reports/10_route_drc.rpt-$pass.rpt
  } else {
    set file $results_dir/reports/10_route_drc.rpt
  }
  if {![file exists $file]} {
    error "no marker report $file for the database $resume"
  }
  return $file
}
# The signal nets that a router marker report names, clock nets left out
proc marker_nets {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set names [dict create]
  set markers 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "the marker report names a net $name that the database does not have"
      }
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set names [$net getName] 1
    }
  }
  close $channel
  if {$markers == 0} {
    error "no marker in $file"
  }
  return [lsort [dict keys $names]]
}

# The router writes the database after each pass that leaves markers, into
# a folder of its own for each run of this stage, so that a route stopped
# by the end of a session loses at most one pass
set snapshots $results_dir/10_detail_route_snapshots
set run 1
while {[file exists $snapshots/$run]} {
  incr run
}
file mkdir $snapshots/$run
detailed_route_debug -snapshot_dir $snapshots/$run
set_debug_level DRT snapshot 1
report_line $report "Snapshots after each pass: $snapshots/$run/drt_iter<pass>.odb"

# Route with the fixed thread count, signals no higher than M7
# A continuation can stop on a pin without an access point (DRT-1231), on
# a net that the snapshot has routed: route_retrying takes that net's
# wires off and routes again.
set_thread_count [setting PNR_ROUTE_THREADS]
set_route_layers
proc route {} {
  global results_dir passes
  detailed_route \
    -output_drc $results_dir/reports/10_route_drc.rpt \
    -output_maze $results_dir/reports/10_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter $passes \
    -verbose 1
}
# A continuation routes incrementally: the nets that the snapshot's last
# marker report names lose their wires, and every other routed net keeps
# its wires and lends its guides until the route ends (route_hold_guides)
if {$resume ne ""} {
  set markers [resume_marker_report $resume]
  set names [marker_nets $markers]
  report_line $report "Markers of the continued database: $markers, naming [llength $names] signal nets; their wires taken off: [eco_destroy_wires $names]"
  lassign [route_hold_guides] held kept
  report_line $report "Guides lent by $held routed nets; $kept nets without wires keep theirs"
}
route_retrying route $report
if {$resume ne ""} {
  report_line $report "Guides put back: [route_restore_guides]"
}

# Every signal net must have wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    if {$unrouted < 5} {
      puts "Unrouted: [$net getName]"
    }
    incr unrouted
  }
}
set violations [drt::detailed_route_num_drvs]
report_line $report "Unrouted nets: $unrouted"
report_line $report "figure drc_count $violations"
report_line $report "figure area_um2 [format %.1f [cell_area]]"
if {$unrouted > 0} {
  error "$unrouted nets are left unrouted"
}

write_stage 10_detail_route
