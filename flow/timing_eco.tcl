# TIMING ECO ON THE EXTRACTED ROUTE
# A second round on the routed ECO's database (flow variant eco), judged on that database's own extraction and
# changing threshold flavours only. A flavour swap keeps the cell's footprint, pins and wires, so every net keeps
# its extracted parasitics and the routing stays as it is: no net is estimated and nothing is routed again.
#
# The routed ECO (flow/eco.tcl) judges its repairs on placement estimates, since its buffers' nets have no extraction
# yet, and the resizer estimates every net again when repair_design starts. Its estimates miss the detailed route's
# detours: on r47d's route the two-pin net21623 (place21624 to _54364_, 91.6 um apart at y = 60 um) runs north
# through the central channel to y = 87 um and back, 220.8 um of wire, and extracts at 46.2 fF, where the placement
# estimate gives 15.9 fF. With the extraction read over the estimates, the routed ECO saw -25.5 ps where sign-off
# read -119.7 ps at SS (own probes on r47d's databases). A round that sized and buffered on a fresh global route and
# routed the whole block again (run r48a) came out worse: the new route slowed the upper clock nets (63.4 ps at FF
# in clkbuf_2_3_0_clk_core's stage) and broke hold at FF by 27.0 ps, and its new detours left 65 pins over the slew
# limit at SS.
set eco_odb 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)

# PARASITICS
# The extraction alone, with no estimate beneath it, so that no net's parasitics are ever estimated again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_read_constraints
proc timing_eco_report {tag} {
  set names {slow SS fast FF}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 960 [format "Timing ECO %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $tag \
      [dict get $names $corner] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}
timing_eco_report before

# CLOCK ARRIVAL AT THE PORT REGISTERS
# scripts/check_clock_arrival.tcl, run on the routed ECO's database and extraction at SS, gives each port register's
# offset from clk_core's mean arrival (CLOCK_ARRIVAL_REPORT). On r47d's final database 51 port registers, nearly all of
# u_passthrough.stage1_data, came 0.7 to 1.6 ps outside the check's 30 ps window on the early side, most of them on
# seven leaves of the pass-through's gated branch. A leaf whose earliest port register lies more than 27 ps early and
# whose latest lies more than 15 ps inside the late edge gets its driver in the RVT flavour, which delays its
# registers by about 9 ps at SS. The swap is kept only where every port register of the leaf stays more than 3 ps
# inside the late edge.
set window 30.0
if {![info exists ::env(CLOCK_ARRIVAL_REPORT)] || ![file readable $::env(CLOCK_ARRIVAL_REPORT)]} {
  utl::error FLW 968 "Timing ECO: no clock arrival report (CLOCK_ARRIVAL_REPORT)."
}
set handle [open $::env(CLOCK_ARRIVAL_REPORT)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![regexp {^clock\s+port\s+dir\s+arrival\s+offset\s+register$} [lindex $lines 0]] || [llength $lines] < 2} {
  utl::error FLW 969 "Timing ECO: $::env(CLOCK_ARRIVAL_REPORT) is not a clock arrival report."
}
set leaf_offsets {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]]} {
    utl::error FLW 971 "Timing ECO: unread line in $::env(CLOCK_ARRIVAL_REPORT): $line"
  }
  lassign $line clock group direction arrival offset name
  if {$clock ne "clk_core"} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Timing ECO: no register $name in the database."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict set leaf_offsets [$clock_net getName] $name $offset
}
set swaps 0
dict for {net_name registers} $leaf_offsets {
  set offsets [dict values $registers]
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  if {$earliest >= -($window - 3.0) || $latest >= $window - 15.0} continue
  set driver ""
  foreach pin [[$block findNet $net_name] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF\w+_ASAP7_75t_)L$} [[$driver getMaster] getName] -> stem]} continue
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $pins] == 0} {
    utl::error FLW 978 "Timing ECO: no timed pins on $net_name."
  }
  set before [lmap pin $pins { get_property $pin arrival_max_rise }]
  set old_master [$driver getMaster]
  $driver swapMaster [[ord::get_db] findMaster ${stem}R]
  set after [lmap pin $pins { get_property $pin arrival_max_rise }]
  set delay [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::max {*}$before]}]
  if {$latest + $delay >= $window - 3.0} {
    $driver swapMaster $old_master
    utl::info FLW 973 [format "Timing ECO: %s kept as %s (+%.1f ps would reach %+.1f ps)" [$driver getName] \
      [$old_master getName] $delay [expr {$latest + $delay}]]
    continue
  }
  incr swaps
  utl::info FLW 974 [format "Timing ECO: %s to %sR, %d port registers from %+.1f..%+.1f ps moved by %+.1f ps at SS" \
    [$driver getName] $stem [llength $offsets] $earliest $latest $delay]
}
utl::info FLW 977 "Timing ECO: $swaps leaf drivers of early port registers in the RVT flavour."
timing_eco_report "after the clock swaps"

# SETUP
# Cells on each failing path at SS go from the RVT to the LVT flavour, worst path first, for up to five rounds. The
# resizer's own threshold swap stopped this session at its first move (signal 11 in the global router's callback,
# which has no routes here), so the swaps are made directly. A path's swaps are undone where they leave hold at either
# corner below zero or below its value before the round.
proc timing_eco_worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  return $worst
}
set margin [expr {$::env(SETUP_SLACK_MARGIN) * 1.0}]
set db [ord::get_db]
set setup_swaps 0
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set hold_floor [expr {min(0.0, [timing_eco_worst_hold])}]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$margin * 1e-12}] -sort_by_slack]
  if {[llength $ends] == 0} break
  # The cells of every path are read before the first swap, since a swap leaves the found paths stale (signal 6 in
  # OpenSTA on the next path read).
  set path_cells {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      # A port has no instance.
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
    lappend path_cells $cells
  }
  set round_swaps 0
  foreach cells $path_cells {
    set changed {}
    foreach inst $cells {
      if {[[$inst getMaster] isBlock]} continue
      if {![regexp {^(\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
      set faster [$db findMaster ${stem}L]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      lappend changed $inst
    }
    if {[llength $changed] == 0} continue
    if {[timing_eco_worst_hold] < $hold_floor} {
      foreach inst $changed {
        regsub {L$} [[$inst getMaster] getName] R slower
        $inst swapMaster [$db findMaster $slower]
      }
      incr undone [llength $changed]
      continue
    }
    incr round_swaps [llength $changed]
  }
  incr setup_swaps $round_swaps
  timing_eco_report "setup round $round ($round_swaps cells to LVT)"
  if {$round_swaps == 0} break
}
utl::info FLW 979 "Timing ECO: $setup_swaps cells to LVT on failing setup paths, $undone swaps undone for hold."
timing_eco_report after

# OUTPUT
# Masters changed within their footprint: placement, routing and fill stay as they are.
check_placement -verbose
write_db $eco_results/5_route.odb
write_sdc $eco_results/5_route.sdc
