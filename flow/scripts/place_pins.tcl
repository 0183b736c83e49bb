# Pin placement

source [file dirname [info script]]/common.tcl
read_stage 3_place_macros
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set margin [setting PNR_CORE_MARGIN]

# Port names matching a pattern, in bus and bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Bits first to first+count-1 of a bus
proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Track positions between low and high, every pitch tracks of the layer
proc slots {layer pitch low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set positions {}
  for {set index 0} {$index < [llength $tracks]} {incr index $pitch} {
    set position [micron [lindex $tracks $index]]
    if {$position >= $low && $position < $high} {
      lappend positions [list $position $layer]
    }
  }
  return $positions
}

# Spread pins in order over the free slots of the given layers along one edge.
# West and east pins use the horizontal layers, south pins the vertical one.
proc place_edge {side names layers low high} {
  global die_width die_height
  set free {}
  foreach {layer pitch} $layers {
    set free [concat $free [slots $layer $pitch $low $high]]
  }
  set free [lsort -real -index 0 $free]
  if {[llength $names] > [llength $free]} {
    error [format "%d pins do not fit in %d slots on the %s edge from %.2f to %.2f um" \
      [llength $names] [llength $free] $side $low $high]
  }
  set step [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $free [expr {int($index * $step)}]] position layer
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "  %-5s %4d pins from %7.2f to %7.2f um on %s" $side [llength $names] $low $high \
    [join [dict keys $layers] " and "]]
}

set side_layers [list M4 [setting PNR_PIN_PITCH_M4] M6 [setting PNR_PIN_PITCH_M6]]
set south_layers [list M5 [setting PNR_PIN_PITCH_M4]]

# The data bands of the west and east edges are four lane heights above
# the south strip, one for each pair of lanes k and k+4
set lane_bottom {}
foreach inst [macros_matching *u_lane*] {
  lappend lane_bottom [micron [[$inst getBBox] yMin]]
  set lane_height [micron [[$inst getMaster] getHeight]]
}
set data_bottom [tcl::mathfunc::min {*}$lane_bottom]
puts "Pins:"
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$data_bottom + $row * $lane_height}]
  set high [expr {$low + $lane_height}]
  foreach {side prefix} {west host_rx_dat west host_tx_dat east chi_rx_dat east chi_tx_dat} {
    set names {}
    foreach lane [list $row [expr {$row + 4}]] {
      lappend names {*}[bits ${prefix}_data [expr {64 * $lane}] 64]
      lappend names {*}[bits ${prefix}_be [expr {8 * $lane}] 8]
    }
    dict lappend band_pins $side {*}$names
  }
  foreach side {west east} {
    place_edge $side [dict get $band_pins $side] $side_layers $low $high
    dict unset band_pins $side
  }
}
set data_top [expr {$data_bottom + 4 * $lane_height}]

# Headers, data control and link activation above the lanes
set header_top [expr {$die_height - $margin}]
set west {}
foreach pattern {host_rx_req_* host_tx_req_* host_rx_snp_* host_rx_rsp_* host_tx_rsp_*
                 host_rx_dat_* host_tx_dat_* host_link_active_*} {
  foreach name [ports $pattern] {
    if {![regexp {_dat_(data|be)\[} $name]} {
      lappend west $name
    }
  }
}
set east {}
foreach pattern {chi_rx_req_* chi_tx_req_* chi_tx_snp_* chi_rx_rsp_* chi_tx_rsp_*
                 chi_rx_dat_* chi_tx_dat_* chi_link_active_*} {
  foreach name [ports $pattern] {
    if {![regexp {_dat_(data|be)\[} $name]} {
      lappend east $name
    }
  }
}
place_edge west $west $side_layers $data_top $header_top
place_edge east $east $side_layers $data_top $header_top

# South edge: core_clk in the middle, the configuration side to its west
# and the core side to its east
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set south_west [concat [ports scan_in*] {cfg_clk cfg_rst_n} [ports ahb_h*]]
set south_east [concat {core_rst_n scan_en scan_mode} [ports scan_out*]]
set pitch [expr {3 * 0.048}]
place_edge south $south_west $south_layers \
  [expr {$middle - 1.5 * $pitch * [llength $south_west]}] [expr {$middle - 2.0 * $pitch}]
place_edge south $south_east $south_layers \
  [expr {$middle + 2.0 * $pitch}] [expr {$middle + 1.5 * $pitch * [llength $south_east]}]

# Every signal port must have its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports left unplaced, such as [lindex $missing 0]"
}

write_stage 3_place_pins
