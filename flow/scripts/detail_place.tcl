# Detailed placement

source [file dirname [info script]]/common.tcl
read_platform_liberty
read_stage 4_global_place
read_constraints

# Legalize and check the rows
# Cells that global placement packed into the south strip's east corner,
# beside the fabric data ports, found no site within the default reach
# (DPL-0036 on 17 flops of the fabric data queue), so a second try lets the
# cells that are left move further.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "Legalization at the default reach failed ($message); second try with a reach of [setting PNR_PLACE_REACH] um"
    detailed_placement -max_displacement [setting PNR_PLACE_REACH]
  }
}
legalize
optimize_mirroring
check_placement -verbose

# Size and buffer the worst paths at SS, so that the placed timing shows
# what the logic reaches once repaired. It is bounded to a share of the
# failing endpoints, because a full repair of a netlist that misses by
# most of a period runs for hours.
if {[setting PNR_PLACE_REPAIR]} {
  set_dont_use [setting PNR_DONT_USE]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns [setting PNR_PLACE_REPAIR_TNS] -max_passes [setting PNR_PLACE_REPAIR_PASSES]
  legalize
  check_placement -verbose
}

# Check that every placed cell reaches both supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report setup at SS
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 5_detail_place
