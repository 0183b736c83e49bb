# Hand-off views: timing model at one corner

source [file dirname [info script]]/common.tcl
set corner [setting VIEWS_CORNER]
read_platform_liberty $corner
read_db [setting VIEWS_DB]

# Read the extraction, then the constraints, then the extraction again: a
# load that the SDC sets after the SPEF is timed wrongly until it is read
# again
set spef [setting VIEWS_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc [setting VIEWS_SDC]
set_propagated_clock [all_clocks]
read_spef $spef

set out [setting VIEWS_DIR]
write_timing_model -library_name ptb_$corner -cell_name ptb $out/ptb_$corner.lib
puts "Wrote $out/ptb_$corner.lib"
