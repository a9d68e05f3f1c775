set eco_odb 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# PARASITICS
# Placement estimates are made first, so that the resizer estimates the nets that it changes. The SPEF read after
# them holds every other net at its extracted value.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc eco_snapshot {} {
  set nets {}
  set wired {}
  set insts {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      lappend pins [$port getName]
    }
    dict set nets [$net getName] [lsort $pins]
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $wired $insts]
}

lassign [eco_snapshot] nets_before wired_before insts_before

# REPAIR
# The incremental global router follows every change from here on and routes the changed nets again at the end,
# so that the guides of every other net stay as the flow's global route left them.
remove_fillers
global_route -start_incremental

# Slew and capacitance are repaired with a fifth of each limit kept back, as at the tree stage: the new buffers'
# nets are judged on placement estimates, and with no margin r39's route after the ECO left 86 pins over the slew
# limit at SS (0.423 ns at worst, scan_en's loads in u_array2 among them).
repair_design -slew_margin 20 -cap_margin 20 -verbose
# Hold is repaired to config.mk's 10 ps of margin. With 20, r40's ECO found 14,993 endpoints under the margin, since
# the tree stage repairs to 10, inserted 15,878 buffers and still ended at -36.4 ps (RSZ-0064); it was stopped. With
# 10, r39's route after the ECO left -1.3 ps at FF on its own extraction, and sign-off met hold at SS, TT and FF.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup is mended by threshold swaps and pin swaps only. A cell that the resizer sizes up has its nets judged on
# placement estimates, which read long nets lighter than their extraction: in r39 the ECO sized a BUFx5 of
# u_array3.issue_index[0]'s select tree up to a BUFx6f, whose larger input loaded the BUFx2 ahead of it, and the
# path went from -43.4 ps before the ECO to -66.9 ps after its route. A threshold swap keeps the footprint and the
# input load.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "vt_swap,swap" -skip_last_gasp -verbose

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move. Where the new cells find no room that way
# (DPL-0036), the legalization is run again with every cell free, and the nets of the cells that it moves are
# routed again as well.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set placement_arguments [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : {}}]
set failed [catch {detailed_placement {*}$placement_arguments}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  utl::warn FLW 983 "ECO: the new cells did not fit between locked cells, so every cell is legalized."
  detailed_placement {*}$placement_arguments
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, when one of its cells moved or changed master, or when the resizer
# took its wire away. The resizer drops the wire of every net that it tries a change on, even where the change is
# undone, so the last group is larger than the first two.
lassign [eco_snapshot] nets_after wired_after insts_after
set wired_after [lsort $wired_after]
set dirty {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set dirty $name 1
  }
}
set changed_cells 0
dict for {name state} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} continue
  incr changed_cells
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
set unwired 0
foreach name $wired_before {
  if {[$block findNet $name] ne "NULL" && [lsearch -exact -sorted $wired_after $name] < 0} {
    dict set dirty $name 1
    incr unwired
  }
}
# Their wires are left in place until the incremental global route has closed, and every signal wire goes after it
# (FULL REROUTE below). With the changed nets' wires removed ahead of -end_incremental, as up to commit 0ff4444, that
# route sent select nets of wide fan-out on detours: on r38's database _23592_'s guides grew from 7.4 to 78.1 um tall
# and _21499_'s from 14.8 to 119.1 um, and setup at SS fell from -75.3 to -275.2 ps after the ECO. Routed the same way
# with the wires left in place, their guides were 8.0 and 12.5 um tall (probes in run r38e).
set handle [open $reports/5_4_eco_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] \n]
close $handle
utl::info FLW 984 "ECO: $changed_cells cells new, moved or resized; [dict size $dirty] nets to route again\
  ($unwired unwired by the resizer)."

# The flow's global route may end with some overflow, so the incremental route is allowed to as well.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_eco_congestion.rpt

# REROUTE FROM THE GUIDES
# The changed nets lose their wires and are routed again among the kept wires of every other net, from the guides
# that the incremental global route made for them. Until commit d931e9e every signal wire was removed and the whole
# block routed again (run r36), since in run r35 the changed nets alone left one to three M6 violations beside the
# macro grid's via stacks at the pin edges, stacks that commit bc1cbe7 moved 2.97 um inside the edges. That whole-block
# route took 14 iterations in r39 but was still at 61 violations after 15 iterations and some two hours in r41, with
# 6,750 changed nets. Where routing the changed nets leaves violations, the nets that the report names lose their
# wires too and are routed once more; where that still leaves violations, every signal wire is removed and the whole
# block is routed from its guides, without a bound, as before. A net of two pins or more without a guide could not
# be routed, so it stops the stage here.
if {[info exists ::env(CHECK_DAMAGE_GUIDES)]} {
  source $::env(CHECK_DAMAGE_GUIDES)
}
set guideless {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend guideless [$net getName]
  }
}
if {[llength $guideless] > 0} {
  utl::error FLW 993 "ECO: [llength $guideless] nets have no guide, such as [lrange $guideless 0 4]."
}
set rerouted 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 994 "ECO: $rerouted wires of changed nets removed; they are routed again among the kept wires."

proc eco_remove_all_wires {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  utl::info FLW 995 "ECO: $removed signal wires removed; the whole block is routed again from its guides."
}

# DETAILED ROUTE
# A pin that the router finds without an access point (DRT-1231) stops it, on nets that the ECO did not
# touch too. Those nets lose their wires as well and the route is run again.
set arguments {}
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $flag $::env($variable)
  }
}
set drc_report $reports/5_4_eco_drc.rpt
set route_log $reports/5_4_eco_route.log
# Routes of the changed nets (and of the nets that a violation names) stop after route_bound iterations, in place of
# the flow's end iteration: r35's route of the changed nets was down to one violation from its 8th iteration and held
# it to the router's end. The whole-block route runs to the flow's end iteration.
set route_bound 20
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set whole_block 0
set targeted 0
set last_attempt 6
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  utl::teeFileBegin $route_log
  set attempt_arguments $arguments
  if {!$whole_block} {
    set end [lsearch -exact $attempt_arguments -droute_end_iter]
    if {$end >= 0} {
      set attempt_arguments [lreplace $attempt_arguments $end [expr {$end + 1}]]
    }
    lappend attempt_arguments -droute_end_iter $route_bound
  }
  utl::info FLW 996 "ECO: detailed route, attempt $attempt ([expr {$whole_block ? {whole block} : {changed nets}}])."
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$attempt_arguments} message]
  utl::teeFileEnd
  # Each attempt's report is kept, since the next attempt writes the report again.
  if {[file readable $drc_report]} {
    file copy -force $drc_report $reports/5_4_eco_drc_attempt$attempt.rpt
  }
  if {$attempt == $last_attempt} break
  if {!$failed} {
    if {![file readable $drc_report]} break
    set handle [open $drc_report]
    set report [read $handle]
    close $handle
    if {[regexp -all {violation type} $report] == 0} break
    # After the whole-block route there is nothing left to try.
    if {$whole_block} break
    # A violation that the route of the changed nets keeps is routed once more, with the wires of the signal nets
    # named in the report removed; on a second such miss the whole block is routed again.
    set removed 0
    if {$targeted == 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        utl::info FLW 992 "ECO: wire of [$net getName] removed, since the route left a violation on it."
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    incr targeted
    if {$removed == 0} {
      eco_remove_all_wires $block
      set whole_block 1
    }
    continue
  }
  set handle [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $pins] == 0} {
    utl::error FLW 985 "ECO: detailed route failed ($message)."
  }
  foreach {line name} $pins {
    set pin [$block findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getWire] eq "NULL"} continue
    utl::info FLW 986 "ECO: wire of [[$pin getNet] getName] removed for $name, which has no access point."
    odb::dbWire_destroy [[$pin getNet] getWire]
  }
}
if {$failed} {
  utl::error FLW 985 "ECO: detailed route failed ($message)."
}

# ROUTE CHECKS
if {![file readable $drc_report]} {
  utl::error FLW 987 "ECO: the detailed router wrote no violation report ($drc_report)."
}
set handle [open $drc_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  utl::error FLW 988 "ECO: the detailed route left $violations violations ($drc_report)."
}
if {![design_is_routed]} {
  utl::error FLW 989 "ECO: nets are left unrouted."
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco_results/5_route.odb
# The constraints as this session read them, with the reference registers chosen on the extracted parasitics.
write_sdc $eco_results/5_route.sdc
