# ECO helpers

# The stage that a step reads or writes. The kit-update ECO takes the
# defaults; the post-route repair of the frozen flow names its own stages.
proc eco_stage {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Record each instance's master and place, and each signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create insts $insts nets $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Instances that are new, resized or moved since the snapshot. With
# footprint set, a swap to a master of the same outline and pin shapes (a
# Vt swap) does not count.
proc eco_changed_insts {before {footprint 0}} {
  set db [ord::get_db]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before insts $name]} {
      lappend changed $inst
      continue
    }
    set was [dict get $before insts $name]
    if {$was eq $now} {
      continue
    }
    if {$footprint && [lrange $was 1 end] eq [lrange $now 1 end] \
        && [eco_footprint [$db findMaster [lindex $was 0]]] eq [eco_footprint [$inst getMaster]]} {
      continue
    }
    lappend changed $inst
  }
  return $changed
}

proc eco_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

# Legalize with every unchanged cell locked, so that only new and resized
# cells move, then give the locked cells their own status back
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before insts $name]} {
      continue
    }
    if {[lindex [dict get $before insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "Legalized with [llength $locked] cells locked"
}

# Signal nets whose pins changed, and every net of a moved, new or
# reshaped instance
proc eco_touched_nets {before} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before nets $name] || [dict get $before nets $name] ne [eco_net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach inst [eco_changed_insts $before 1] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $touched]]
}

# Take the wires off the named nets, so that the router draws them anew
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# Slack and electrical figures, at SS for setup and at both corners for hold
proc eco_slacks {report when} {
  report_line $report [format "%-7s setup WNS %8.1f ps, TNS %11.1f ps (SS); hold WNS %7.1f ps (SS), %7.1f ps (FF)" \
    $when [setup_wns] [setup_tns] [hold_wns slow] [hold_wns fast]]
  report_line $report [format "%-7s slew violations %d, capacitance violations %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Calibrate the repair's wire estimate to the extraction. With the
# extraction read, record the wire capacitance of every signal net, then
# estimate every net from the placement and scale the signal wire's
# resistance and capacitance per micron by the ratio of the two totals over
# the nets of at least ECO_RC_MIN_UM of estimated wire. The repair then
# estimates the nets that it changes at the load that the routed wires
# showed. The platform's figures (0.173 fF/um) read about a quarter low on
# the banked layout's routed wires, and the long nets' slews half or less.
# Returns the ratio; with ECO_RC_CALIBRATION=0 it returns 1 and scales
# nothing.
proc eco_calibrate_rc {report} {
  set scene [sta::find_scene slow]
  if {![setting ECO_RC_CALIBRATION]} {
    estimate_parasitics -placement
    report_line $report "Wire estimate: the platform's signal RC, not calibrated"
    return 1.0
  }
  set names {}
  set extracted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      continue
    }
    lappend names [$net getName]
    lappend extracted [$sta_net wire_capacitance $scene max]
  }
  estimate_parasitics -placement
  set resistance [est::wire_signal_resistance $scene]
  set capacitance [est::wire_signal_capacitance $scene]
  set least [expr {$capacitance * [setting ECO_RC_MIN_UM] * 1e-6}]
  set total_extracted 0.0
  set total_estimated 0.0
  set counted 0
  foreach name $names value $extracted {
    set estimated [[sta::find_net $name] wire_capacitance $scene max]
    if {$estimated < $least} {
      continue
    }
    set total_extracted [expr {$total_extracted + $value}]
    set total_estimated [expr {$total_estimated + $estimated}]
    incr counted
  }
  if {$counted == 0 || $total_estimated <= 0} {
    error "no net of [setting ECO_RC_MIN_UM] um or more to calibrate the wire estimate on"
  }
  set ratio [expr {$total_extracted / $total_estimated}]
  # Back to the user units that set_wire_rc takes
  set r_unit [expr {[sta::resistance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
  set c_unit [expr {[sta::capacitance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
  set_wire_rc -signal -resistance [expr {$resistance * $ratio / $r_unit}] \
    -capacitance [expr {$capacitance * $ratio / $c_unit}]
  estimate_parasitics -placement
  report_line $report [format "Wire estimate: extraction over placement estimate %.3f on %d nets of %s um and more; signal RC scaled from %.4g ohm/um and %.4g fF/um to %.4g and %.4g" \
    $ratio $counted [setting ECO_RC_MIN_UM] [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}] \
    [expr {$resistance * $ratio * 1e-6}] [expr {$capacitance * $ratio * 1e9}]]
  return $ratio
}

# Run a detailed route (the procedure named by route), and when the router
# stops on a pin without an access point (DRT-1231), take the wires off
# that pin's net and route again, at most ECO_ROUTE_RETRIES times. This
# happens on a database that already has wires, on nets that no step
# changed.
proc route_retrying {route report} {
  set retries [setting ECO_ROUTE_RETRIES]
  for {set round 0} {1} {incr round} {
    if {![catch {tee -variable messages $route} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {[llength $pins] == 0 || $round >= $retries} {
      error $message
    }
    set nets {}
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm $pin]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {[llength $nets] == 0} {
      error "DRT-1231 on pins that the database does not have: [join $pins { }]"
    }
    set taken [eco_destroy_wires $nets]
    route_restore_guides $nets
    report_line $report "DRT-1231, round [expr {$round + 1}]: wires taken off $taken of [llength $nets] nets: [join $nets {, }]"
  }
}

# Incremental detailed route. The router assigns tracks to every net that
# has guides, also to a net that already has wires, and adds those track
# shapes to the net; on a routed database its first pass then marked
# thousands of violations among nets that no step had changed (13,751 at
# 60% of the first pass on an unchanged snapshot with 117 markers, and
# 39,569 after the post-route repair, run route_fix). So before an
# incremental route every net that keeps its wires gives up its guides,
# which are stored here and put back after the route, and only the nets
# without wires keep theirs. The router's first three passes then route
# those nets and leave the others as they are; the later passes mend the
# markers, rerouting any net that a marker names.
set ::route_held_guides [dict create]
proc route_hold_guides {} {
  set held 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr kept
      continue
    }
    set records {}
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend records [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? [[$guide getLayer] getName] : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set ::route_held_guides [$net getName] $records
    incr held
  }
  if {$kept == 0} {
    error "no net without wires to route"
  }
  return [list $held $kept]
}
# Put back the guides of the named nets, or of every held net
proc route_restore_guides {{names ""}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {$names eq ""} {
    set names [dict keys $::route_held_guides]
  }
  set restored 0
  foreach name $names {
    if {![dict exists $::route_held_guides $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name, whose guides were held, is gone"
    }
    foreach record [dict get $::route_held_guides $name] {
      lassign $record layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr restored
    }
    dict unset ::route_held_guides $name
  }
  return $restored
}
