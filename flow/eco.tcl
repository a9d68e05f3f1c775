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
# (REROUTE FROM THE GUIDES below). With the changed nets' wires removed ahead of -end_incremental, as up to commit
# 0ff4444, that route sent select nets of wide fan-out on detours: on r38's database _23592_'s guides grew from 7.4 to
# 78.1 um tall and _21499_'s from 14.8 to 119.1 um, and setup at SS fell from -75.3 to -275.2 ps after the ECO. Routed
# the same way with the wires left in place, their guides were 8.0 and 12.5 um tall (probes in run r38e).
set handle [open $reports/5_4_eco_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] \n]
close $handle
utl::info FLW 984 "ECO: $changed_cells cells new, moved or resized; [dict size $dirty] nets to route again\
  ($unwired unwired by the resizer)."

# The flow's global route may end with some overflow, so the incremental route is allowed to as well.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_eco_congestion.rpt

# REROUTE FROM THE GUIDES
# Every signal wire is removed and the whole block is routed again from its guides: the changed nets from the guides
# that the incremental global route made for them, every other net from the flow's global route. Routing the changed
# nets alone among the kept wires (commit 89eb72b) cost more than this on r42's database: its 11,060 changed nets
# began at 80,322 violations after the first pass, against 43,503 for the flow's own route of the whole block, and
# the router stopped twice in its second iteration on a pin without an access point (DRT-1231) on nets that the ECO
# had not touched, 40 minutes into each attempt. Pin access found an access point for both pins beforehand, so the
# stop could not be foreseen (run r42). The whole-block route from these guides ended at 0 violations in r38 (first
# attempt) and r39 (14 iterations). It runs to the flow's end iteration; a net of two pins or more without a guide
# could not be routed, so it stops the stage here.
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
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 995 "ECO: $removed signal wires removed; the whole block is routed again from its guides."

# DETAILED ROUTE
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
file delete -force $drc_report
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
utl::info FLW 996 "ECO: detailed route of the whole block."
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments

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
