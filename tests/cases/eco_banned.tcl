# Banned cells for the ECO swap

# Write a copy of a database with banned cells that flow/scripts/eco_swap.tcl
# must handle. ECO_CASE names the case:
#   swappable    five cells of the design given banned masters of the same function
#   unswappable  one AOI31xp33 added, whose function has no allowed master
source [file dirname [info script]]/../../flow/scripts/common.tcl

set base [setting ECO_CASE_BASE]
set case [setting ECO_CASE]
set output [setting ECO_CASE_OUTPUT]
read_db $base
set block [ord::get_db_block]
set db [ord::get_db]

switch $case {
  swappable {
    # Give the first instance of each master its banned twin
    set pairs {
      NAND2x1_ASAP7_75t_L  NAND2xp33_ASAP7_75t_L
      INVx1_ASAP7_75t_SL   INVxp33_ASAP7_75t_SL
      NOR2x1_ASAP7_75t_L   NOR2xp67_ASAP7_75t_L
      AOI21x1_ASAP7_75t_L  AOI21xp33_ASAP7_75t_L
      MAJx2_ASAP7_75t_L    MAJx2_ASAP7_75t_SL
    }
    foreach {from to} $pairs {
      set done 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
          $inst swapMaster [$db findMaster $to]
          puts "Swapped [$inst getName] from $from to $to"
          set done 1
          break
        }
      }
      if {!$done} {
        error "no instance of $from in $base"
      }
    }
  }
  unswappable {
    set master [$db findMaster AOI31xp33_ASAP7_75t_L]
    set added [odb::dbInst_create $block $master case_banned_aoi31]
    set core [$block getCoreArea]
    $added setLocation [$core xMin] [$core yMin]
    $added setPlacementStatus PLACED
    puts "Added [$added getName] ([$master getName])"
  }
  default {
    error "unknown case $case"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "Wrote $output"
