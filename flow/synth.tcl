# Yenisei-PTB synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
set top $::env(DESIGN_NAME)
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Move the RTL's clock gates to the primary Vt
if { $gate_cell ne "ICGx1_ASAP7_75t_R" } {
  chtype -map ICGx1_ASAP7_75t_R $gate_cell
}
setattr -set rtl_clock_gate 1 t:$gate_cell

# Estimate each top-level unit's area on a copy that keeps the units
# This pass takes about a quarter of the run, so only SYNTH_UNIT_REPORT=1 asks for it.
if {[env_var_or_empty SYNTH_UNIT_REPORT] eq "1"} {
  set synth_args [env_var_or_empty SYNTH_ARGS]
  design -save elaborated
  synth -top $top -run :fine {*}$synth_args
  set units [tee -q -s result.string select -list-mod $top/c:* %M]
  puts "Top-level units: $units"
  foreach unit $units {
    setattr -mod -set keep_hierarchy 1 =$unit
  }
  flatten
  synth -top $top -run fine: {*}$synth_args
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
  abc {*}$lib_args {*}$lib_dont_use_args
  opt_clean -purge
  tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args -top $top
  design -load elaborated
}

# Coarse and fine synthesis, flat
# SYNTH_ARGS keeps the state machines' RTL encoding and names (-nofsm) and
# leaves the logic to the one ABC run below (-noabc). Memories become
# flip-flops before synth widens their words, because a widened word holds
# several RTL words under one name.
set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $top -run :coarse {*}$synth_args
memory_collect
memory_map

# Optimize with every flip-flop starting at 0
# An unknown start lets opt_dff replace a register without reset by the one
# value that it loads, and the RTL register is then left without a partner.
setundef -zero -init
synth -flatten -top $top -run coarse:fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge
setattr -unset init

# Gate the clock of every enabled register group
# Groups under four registers keep their enable mux, which is smaller than a gate.
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size 4

# Tie the new gates' test enable to scan_en, as the RTL's own gates are
set new_gates [tee -q -s result.string select -list $top/t:$gate_cell $top/a:rtl_clock_gate %d]
foreach gate $new_gates {
  connect -port [lindex [split $gate /] 1] SE scan_en $top
}
set all_gates [llength [tee -q -s result.string select -list $top/t:$gate_cell]]
select -assert-count $all_gates $top/w:scan_en {%co:+[SE]} $top/t:$gate_cell %i
puts "Clock gates: $all_gates, [llength $new_gates] of them inferred"

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map the logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
