source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# CLOCK GATE WRAPPER
# The wrapper holds a behavioural latch for simulation. Its instances become ICG cells here, before flattening,
# so that no latch reaches the netlist. The front end names a copy of the module for each instance.
foreach module [split [string trim [tee -q -s result.string select -list-mod =trf_clock_gate*]] "\n"] {
  if {$module ne "" && $module ne "trf_clock_gate"} {
    chtype -map $module trf_clock_gate
  }
}
techmap -map $::env(CLOCK_GATE_MAP) t:trf_clock_gate

# RESET SYNCHRONIZERS
# Their flops stay off the scan chains. Flattening drops module names, so the paths of their instances are listed
# here for the scan script.
proc instances_of {module prefix pattern} {
  set found {}
  foreach type [split [string trim [tee -q -s result.string select -list-mod =* =A:liberty_cell %d =A:blackbox %d]] "\n"] {
    foreach entry [split [string trim [tee -q -s result.string select -list "=$module/t:$type"]] "\n"] {
      if {$entry eq ""} continue
      set path [string cat $prefix [string trimleft [lindex [split $entry /] end] \\]]
      if {[string match $pattern $type]} {
        lappend found $path
      } else {
        lappend found {*}[instances_of $type "$path." $pattern]
      }
    }
  }
  return $found
}
set listing [open $::env(RESULTS_DIR)/reset_sync_instances.txt w]
puts $listing [join [instances_of $::env(DESIGN_NAME) "" trf_reset_sync*] "\n"]
close $listing

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
renames -wire
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATING
# Every group of four or more flops with one enable gets its own gate. The test enable is tied low here and joined
# to scan_en with the scan flops.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# MAPPING
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
