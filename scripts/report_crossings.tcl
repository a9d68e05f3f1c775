# Usage: ODB=... SPEF=... CORNER=SS|TT|FF openroad -exit -no_init scripts/report_crossings.tcl
# Worst setup and hold slack of the paths between aclk and clk_core, each way, in the functional mode as sign-off reads
# it. Fails on a negative slack, and on a direction or check that has no path. GLOBAL_ROUTE=1 in place of SPEF takes
# the parasitics from the database's global route (for 5_1_grt.odb).

set global_route [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) eq "1"}]
set needed [expr {$global_route ? {ODB CORNER} : {ODB SPEF CORNER}}]
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name [lsearch -all -inline -not $needed CORNER] {
  if {![file readable $::env($name)]} {
    puts "FAIL: cannot read $::env($name)"
    exit 1
  }
}
set corner $::env(CORNER)

# DESIGN AND CONSTRAINTS
suppress_message STA 1212
read_db $::env(ODB)
source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $corner
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc constraints/kewanee_trf_func.sdc
set_propagated_clock [all_clocks]
if {$global_route} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "FAIL: no global-route parasitics: $message"
    exit 1
  }
} else {
  read_spef $::env(SPEF)
}
# Port budgets count from the register nearest clk_core's mean arrival, which the constraints choose when they are
# read, so they are read again on the parasitics. Read only before them, they chose a register on wireless arrivals,
# and scan_in[39]'s path to u_axi.s_axi_rdata[9]'s scan input read -8.3 ps at SS on run r48's final database, where
# sign-off reads +37.5 ps; read again, +37.4 ps.
read_sdc constraints/kewanee_trf_func.sdc
set_propagated_clock [all_clocks]

# CROSSING PATHS
set failures 0
foreach {launch capture} {aclk clk_core clk_core aclk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      puts "FAIL: no $check path from $launch to $capture at $corner"
      incr failures
      continue
    }
    set worst ""
    set negative 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        incr negative
      }
    }
    puts [format "%s %s to %s %s: worst slack %.1f ps at %s, %d endpoints, %d negative" \
      $corner $launch $capture $check $worst $endpoint [llength $paths] $negative]
    if {$negative > 0} {
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "FAIL: $failures crossing checks failed at $corner"
  exit 1
}
puts "PASS: paths between aclk and clk_core meet setup and hold at $corner"
