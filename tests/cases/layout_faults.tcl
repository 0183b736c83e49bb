# Layout faults

# Write a copy of a database with one fault that tests/check_layout.tcl
# must refuse. LAYOUT_CASE names the fault:
#   clock_moved   a leaf buffer of the core clock tree moved to the far corner of the core
#   slvt_swapped  cells swapped to their SLVT twins until 40% are SLVT
#   banned_added  every banned cell swapped to an allowed twin, and one MAJx2 SLVT added
#   clock_cut     the core clock port taken off its net
source [file dirname [info script]]/../../flow/scripts/common.tcl

set base [setting LAYOUT_CASE_BASE]
set fault [setting LAYOUT_CASE]
set output [setting LAYOUT_CASE_OUTPUT]
read_db $base
set block [ord::get_db_block]
set db [ord::get_db]
set clock [setting PNR_CORE_CLOCK]

switch $fault {
  clock_moved {
    # Take the first leaf buffer that clocks registers of the core clock
    set leaf ""
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_*_${clock}* [$inst getName]]} {
        set leaf $inst
        break
      }
    }
    if {$leaf eq ""} {
      error "no leaf buffer of $clock in $base"
    }
    set core [$block getCoreArea]
    lassign [$leaf getLocation] x y
    set master [$leaf getMaster]
    set far_x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - [$master getWidth] : [$core xMin]}]
    set far_y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - [$master getHeight] : [$core yMin]}]
    $leaf setPlacementStatus PLACED
    $leaf setLocation $far_x $far_y
    puts "Moved [$leaf getName] from ([micron $x], [micron $y]) to ([micron $far_x], [micron $far_y]) um"
  }
  slvt_swapped {
    # Swap in instance order, leaving out the cells that the kit update bans
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
      }
      incr cells
      set name [$master getName]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      } elseif {[regexp {^(.*)_ASAP7_75t_[LR]$} $name -> function] && ![regexp {^(FA|MAJ)|xp33|xp67} $function]} {
        lappend candidates $inst $function
      }
    }
    set swapped 0
    foreach {inst function} $candidates {
      if {$slvt >= 0.40 * $cells} {
        break
      }
      set twin [$db findMaster ${function}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
    if {$slvt < 0.40 * $cells} {
      error "only $slvt of $cells cells could be made SLVT"
    }
    puts "Swapped $swapped cells to SLVT, $slvt of $cells now SLVT"
  }
  banned_added {
    # Swap every banned cell to an allowed twin, the SLVT adders and
    # majority gates to LVT and the fractional drives to x1 or x2, so that
    # the added cell is the only banned one
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^((FA|MAJ)[A-Za-z0-9]*)_ASAP7_75t_SL$} $name -> function]} {
        set twins [list ${function}_ASAP7_75t_L]
      } elseif {[regexp {^(.*)xp(33|67)(.*)$} $name -> head drive tail]} {
        set twins [list ${head}x1$tail ${head}x2$tail]
      } else {
        continue
      }
      set done 0
      foreach twin $twins {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          set done 1
          break
        }
      }
      if {!$done} {
        error "no allowed twin of $name for [$inst getName]"
      }
      incr swapped
    }
    set master [$db findMaster MAJx2_ASAP7_75t_SL]
    set added [odb::dbInst_create $block $master fault_banned_majority]
    set core [$block getCoreArea]
    $added setLocation [$core xMin] [$core yMin]
    $added setPlacementStatus PLACED
    puts "Swapped $swapped banned cells to allowed twins, added [$added getName] ([$master getName])"
  }
  clock_cut {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no net on the port $clock in $base"
    }
    set net [$port getNet]
    $port disconnect
    puts "Took the port $clock off the net [$net getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "Wrote $output"
