# THRESHOLD SWAPS ON THE PATCH ECO'S ROUTE
# A last round, on the patch ECO's database (flow variant patch) and its own extraction, that changes threshold
# flavours only: the footprint, pins and wires stay, so nothing is placed or routed again. The patch ECO routes the
# whole block again from its guides, and its route moves slack by a few ps: on r49's route setup at SS read -0.5 ps
# at u_store_port.g_entry[2].stored_data[16] (+4.2 ps before the route, every cell on its path RVT but the OR2) and
# input806/A was 0.31 ps over the slew limit.
#   - Setup: the cells of each path under the flow's setup margin (10 ps) at SS go from RVT to LVT, worst path first,
#     for up to five rounds, so that the next extraction's few ps do not undo them.
#   - Slew: the driver of each load over the slew limit goes from RVT to LVT.
# A swap is undone where it leaves the worst hold at SS or FF below its value before the round (or below the hold
# margin, where it was above).
set eco_odb 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set eco_results $::env(ECO_RESULTS_DIR)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_read_constraints
proc swap_report {tag} {
  set names {slow SS fast FF}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 920 [format "Swap ECO %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $tag \
      [dict get $names $corner] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  utl::info FLW 921 [format "Swap ECO %s: %d slew and %d capacitance violations" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc swap_worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  return $worst
}
# Swaps the RVT cells of a list to LVT; undoes them and returns 0 where hold falls below the floor.
proc swap_to_lvt {cells floor} {
  set db [ord::get_db]
  set changed {}
  foreach inst $cells {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^(\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
    set faster [$db findMaster ${stem}L]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    lappend changed $inst
  }
  if {[llength $changed] > 0 && [swap_worst_hold] < $floor} {
    foreach inst $changed {
      regsub {L$} [[$inst getMaster] getName] R slower
      $inst swapMaster [$db findMaster $slower]
    }
    return [list 0 [llength $changed]]
  }
  return [list [llength $changed] 0]
}
swap_report before

# SETUP
set setup_swaps 0
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set floor [expr {min($::env(HOLD_SLACK_MARGIN) * 1.0, [swap_worst_hold])}]
  # Slack in this session is in the constraints' unit, ps.
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_SLACK_MARGIN) -sort_by_slack]
  if {[llength $ends] == 0} break
  # The cells of every path are read before the first swap, since a swap leaves the found paths stale.
  set path_cells {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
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
    lassign [swap_to_lvt $cells $floor] kept back
    incr round_swaps $kept
    incr undone $back
  }
  incr setup_swaps $round_swaps
  swap_report "setup round $round ($round_swaps cells to LVT)"
  if {$round_swaps == 0} break
}

# SLEW
# The report names each load over its limit; its net's driver is swapped.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} $line]} continue
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
    utl::error FLW 922 "Swap ECO: unread line in the slew report: $line"
  }
  set pin [get_pins [string map [list \[ {\[} \] {\]}] $pin_name]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  lassign [swap_to_lvt $drivers [expr {min($::env(HOLD_SLACK_MARGIN) * 1.0, [swap_worst_hold])}]] kept back
  incr slew_swaps $kept
  incr undone $back
  utl::info FLW 923 "Swap ECO: $pin_name over the slew limit; [llength $drivers] driver(s), $kept swapped to LVT."
}
utl::info FLW 924 "Swap ECO: $setup_swaps cells to LVT for setup, $slew_swaps for slew, $undone swaps undone for hold."
swap_report after

# OUTPUT
# Masters changed within their footprint: placement, routing and fill stay as they are.
check_placement -verbose
write_db $eco_results/5_route.odb
write_sdc $eco_results/5_route.sdc
