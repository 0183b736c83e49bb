# Power grid

source [file dirname [info script]]/common.tcl
read_stage 3_tapcell

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, a full M7 mesh and
# M8 and M9 straps, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Stand an M5 pair in every lane channel and near every row end beside a
# macro. The offset holds for the fixed macro places only: a rail that ends
# at a macro is fed from one side, so a moved macro needs a new offset.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.304 -offset 1.068
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0

# Draw M8 and M9 at their maximum width, 2.0 um, with the 1.0 um spacing of
# wide metal: they carry each bump's current out over its 40 um square and
# take no signal tracks
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Space the V6 and V8 cuts apart: pdngen's default arrays break the
# deck's via spacing above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: fine M5 straps across each register file's M4 supply pins
set halo [setting PNR_MACRO_HALO]
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Stop on any floating strap or unconnected macro. Standard cells are
# checked once they are placed.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
