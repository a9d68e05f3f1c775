# UPPER LAYER ADJUSTMENT
# M5 to M7 carry the buses across the macro rows and the central channel, with no cell pins to reach, so they
# lose less of their tracks to the router's adjustment than the stock 0.25 of every layer. Over a macro M6 is the
# one horizontal layer, and at 0.25 the pass-through and the crossbar overflowed it there (run r15).
set_global_routing_layer_adjustment M5-M7 0.10

# M6 carries no pin, and in run r29 the route ended with 89 overflow, every one a single track on a horizontal
# layer (M6 44, M4 26, M2 19) at x = 120 to 150 um, over the west pair's inner macro and in the central channel
# below it, while M7 was 15% used. M6 is given all its tracks, so that the horizontal wires there can leave M2 and
# M4.
set_global_routing_layer_adjustment M6 0.0

# With the grid's M5 pairs moved off the pin edges (run r35), one pair's M2 to M5 stacks fell in a single gcell column
# of the central channel at x = 122.6 to 123.1 um, and the route ended with 4 overflows there, each one track on M2 or
# M4. Those layers keep 0.20 of their tracks in place of the platform's 0.25.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20

# CLOCK LAYERS
# The tree and its hold repair are judged with clock wires at M5's 19 ohm/um, but in run r29 the global route put
# clock nets on M2 and M3 (46 and 36 ohm/um) and on detours. A result port register was clocked 210 ps later at FF
# on the global route's parasitics than on the placement estimate, and hold failed on 5,472 endpoints at FF (2 on the
# estimate). The global router keeps the tree's upper nets on M6 and M7 with this setting. On M4 to M7 the
# congestion iterations sent a few of them on detours (clknet_4_2_0_clk_core over 290 um), and operand port B's
# branch lagged the mean by +89.9 ps on r42's global route, against +44.7 ps on M6 and M7 with the same tree (runs
# r44B and r44C1). Leaf nets, which drive registers, keep the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# INCREMENTAL ROUTES
# After the first route the stage opens and closes an incremental route around its power recovery. With recovery
# and repair off there is nothing to route again, but closing it without -allow_congestion stops the stage on the
# overflow that the first route was allowed to leave (GRT-0116), and closing it with the flag drops the routes that
# the parasitics are estimated from (EST-0005, run r15). Both calls are skipped while recovery and repair are off.
if {[info commands ::orfs_global_route] eq ""} {
  rename ::global_route ::orfs_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(RECOVER_POWER) == 0 && $::env(SKIP_INCREMENTAL_REPAIR)} {
      utl::info FLW 970 "Skipped global_route $args: no repair or power recovery to route again."
      return
    }
    return [uplevel 1 [list ::orfs_global_route {*}$args]]
  }
}

# SETUP MARGIN AT GLOBAL ROUTE
# Extraction after the detailed route reads the worst paths slower than the global route's parasitics: r39's repair
# left -15.2 ps at global route on one clock-gate enable and no other endpoint under +10 ps, and the extraction
# before the ECO read -68.4 ps on the store entries' data (u_store_port.g_entry[4].stored_data[17]) and -43.4 ps on a
# macro's write data behind the select tree of u_array3.issue_index[0]. Setup is repaired here to 50 ps of margin, so
# that the detailed route's parasitics leave it met. The routed ECO does not size cells for setup (flow/eco.tcl).
#
# CONSTRAINTS ON THE GLOBAL ROUTE
# Port budgets count from the register nearest clk_core's mean arrival, which the constraints choose when they are
# read. The stage's own constraints were written by the tree stage, whose choice rests on the placement estimate: on
# r46e's global route they read the result port's input hold at FF as -14.4 ps where the constraints read again on
# the same parasitics gave -35.5 ps (own probe, runs/records/r46_rtl_repairs_run.rst). So the project's constraints
# are read again on the global route's parasitics before setup and hold repair, as the tree stage reads them after
# its balance and the routed ECO after its extraction. Read again, each port's input delay takes the new reference
# in place of the old one.
proc ::grt_read_constraints {} {
  if {![info exists ::env(FLOW_SDC)] || ![file readable $::env(FLOW_SDC)]} {
    utl::error FLW 975 "No readable FLOW_SDC to read the constraints again on the global route."
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports scan_en]
  utl::info FLW 976 "Constraints read again on the global route's parasitics."
}

if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    grt_read_constraints
    set ::env(SETUP_SLACK_MARGIN) 50
    uplevel 1 [list ::orfs_repair_timing_helper -setup {*}$args]
    grt_repair_hold
  }
}

# LEGALIZER REACH
# Every legalization in this stage may move a cell up to 80 um, as at the tree stage. After the stage's slew repair,
# 9 cells around the result port's input registers found no site within the legalizer's default reach of about
# 27 um (run r46).
if {[info commands ::dpl_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement 80
    }
    uplevel 1 [list ::dpl_detailed_placement {*}$args]
  }
}

# HOLD AT GLOBAL ROUTE
# The stage's own hold repair times each new buffer on global-route parasitics, so every insertion routed its nets
# again: in run r29 it mended about 13 of 6,339 endpoints a minute. The routed ECO then carried the hold work instead,
# and on r42's route its 2,706 hold buffers left a reroute that did not converge (run r43). Here the global route's
# parasitics are written per corner and read back over the placement estimate, as the ECO does with its extraction,
# so that only the nets that the repair changes are estimated, and the incremental route takes them at its end.
# The detailed route then routes the hold buffers with every other net.
proc ::grt_repair_hold {} {
  set spef $::env(RESULTS_DIR)/5_1_grt_hold.spef
  estimate_parasitics -global_routing -spef_file $spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  report_worst_slack -min -digits 1

  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  foreach corner $::env(CORNERS) {
    file delete -force [file rootname $spef]_$corner.spef
  }
}

# SLEW MARGIN AT GLOBAL ROUTE
# Slew and capacitance repaired to the limit at global route came out over it after the detailed route: 313 pins at
# SS, worst 0.413 ns against 0.32 ns (place20718/A, run r42n), and the routed ECO then inserted 834 buffers, whose
# reroute did not converge (run r43). Repair here keeps a fifth of each limit back for the detailed route's detours,
# as the tree stage's repair does.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
