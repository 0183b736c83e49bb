# Hold buffers by class

# Count the repair's hold buffers by the endpoints that they delay and by
# where their path starts. Each series of hold buffers is followed forward
# through logic to the endpoints that it reaches and back through plain
# buffers to its driver, and every buffer of the series takes the series'
# class.
proc endpoint_classes {net} {
  global endpoint_memo
  set name [$net getName]
  if {[dict exists $endpoint_memo $name]} {
    return [dict get $endpoint_memo $name]
  }
  dict set endpoint_memo $name {}
  set classes [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set classes "output port" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set classes "register-file pin" 1
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      if {$pin eq "SI"} {
        dict set classes "scan input" 1
      } elseif {$pin in {RESETN SETN}} {
        dict set classes "reset pin" 1
      } else {
        dict set classes "data input" 1
      }
    } elseif {[string match ICG* [$master getName]]} {
      dict set classes "clock-gate enable" 1
    } else {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach class [endpoint_classes [$output getNet]] {
            dict set classes $class 1
          }
        }
      }
    }
  }
  set result [dict keys $classes]
  dict set endpoint_memo $name $result
  return $result
}

proc hold_buffer_classes {report} {
  global endpoint_memo
  set endpoint_memo [dict create]
  set block [ord::get_db_block]
  set counts [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total

    # Skip all but the first buffer of a series
    set input_net [[$inst findITerm A] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
      continue
    }

    # Walk forward through the series to the endpoints that it delays
    set series 0
    set sinks [dict create]
    set queue [list $inst]
    while {[llength $queue] > 0} {
      set queue [lassign $queue buffer]
      incr series
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
          lappend queue [$iterm getInst]
        }
      }
      foreach class [endpoint_classes $net] {
        dict set sinks $class 1
      }
    }

    # Walk back through plain buffers to the driver
    set source "logic"
    set net $input_net
    while {1} {
      set from_port 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set from_port 1
        }
      }
      if {$from_port} {
        set source "input port"
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        set source "register"
        break
      }
      if {[[[$driver getInst] getMaster] isBlock]} {
        set source "register file"
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }

    set sink_class [expr {[dict size $sinks] == 1 ? [lindex [dict keys $sinks] 0] : "several"}]
    dict incr counts "$sink_class from $source" $series
  }

  report_line $report "Hold buffers: $total"
  foreach class [lsort [dict keys $counts]] {
    report_line $report [format "  %-44s %6d" $class [dict get $counts $class]]
  }
}
