# PATCH ECO ON THE TIMING ECO'S DATABASE
# A third round, on the timing ECO's database (flow variant teco) and its extraction. It makes four kinds of change,
# each judged on that extraction:
#   - hold buffers that sign-off's timing no longer needs are removed (listed by scripts/select_hold_buffers.py from
#     the tables of scripts/hold_buffer_slack.tcl at SS, TT and FF in both modes, and timed again here one by one);
#   - a net whose load is over the slew limit at SS gets a buffer half-way between its driver and that load;
#   - a register that misses setup at SS, where hold and the paths that it launches leave room, is clocked later
#     through a buffer of its own on its leaf clock net;
#   - the nets that PATCH_NETS lists are routed again (flow/patch_eco_nets.txt gives each one's reason).
# The incremental global route makes guides for the changed nets, and the whole block is routed again from the guides.
set eco_odb 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_results $::env(ECO_RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# PARASITICS
# Placement estimates first, so that the nets that this round changes are estimated, and the extraction over them
# for every other net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_read_constraints

proc patch_report {tag} {
  set names {slow SS fast FF}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 940 [format "Patch ECO %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $tag \
      [dict get $names $corner] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  utl::info FLW 941 [format "Patch ECO %s: %d slew and %d capacitance violations" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc patch_worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  return $worst
}
proc patch_snapshot {} {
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
proc patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Instance names hold brackets, which STA's patterns read as wildcards.
proc patch_pattern {name} {
  return [string map [list \[ {\[} \] {\]}] $name]
}
patch_report before
lassign [patch_snapshot] nets_before wired_before insts_before

remove_fillers
global_route -start_incremental

# HOLD BUFFERS
# scripts/hold_buffer_slack.tcl read each hold buffer's worst hold slack and delay at SS, TT and FF in both modes,
# one session each as sign-off times them (HOLD_TABLES), and scripts/select_hold_buffers.py lists, largest margin
# first, the buffers whose slack less their own delay stays at the flow's hold margin at every corner and mode, counting
# the delays of the buffers already listed on a shared hold path. A buffer's delay in those tables leaves out what its
# output wire adds behind it: hold30586 at the port l2_ld_data[429] drives a detoured wire to input566, whose stage
# took 124.4 ps at SS (r48), so removing it and hold30587 took the path from +159.8 to -38.6 ps where the tables
# promised +23.3 ps (own probe). So each listed buffer is removed here in turn and timed again: its merged net is
# estimated from its placement, and the buffer is put back unless every load of that net keeps the hold margin and
# 5 ps more (for the merged net's new wire) at SS and FF. At most 600 go: enough to bring the placed cells below r39's
# 79,130 with the few cells that this round adds, while keeping the nets routed again to a few hundred.
#
# The resizer's remove_buffers stops in this session with EST-0104 (inconsistent parasitics state), so the buffers are
# taken out in the database: the output net's loads join the input net, or, where the output net carries a port, the
# input net's driver joins the output net.
set remove_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set remove_most 600
foreach variable {HOLD_TABLES HOLD_SELECT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 942 "Patch ECO: $variable is not set."
  }
}
set hold_list $reports/5_6_patch_eco_hold_candidates.txt
if {[catch {exec python3 $::env(HOLD_SELECT) --margin $::env(HOLD_SLACK_MARGIN) --max 100000 --out $hold_list \
               {*}$::env(HOLD_TABLES)} output]} {
  utl::error FLW 965 "Patch ECO: the choice of hold buffers failed: $output"
}
utl::info FLW 966 "Patch ECO: $output"
set handle [open $hold_list]
set names {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^hold\d+$} $line]} {
    utl::error FLW 943 "Patch ECO: unread line in $hold_list: $line"
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    utl::error FLW 944 "Patch ECO: $line is not a buffer in the database."
  }
  lappend names $line
}
close $handle

# The STA net of a database net, found through one of its cell pins: the database escapes brackets in some net names
# and not in others, and port nets are not found by name.
proc patch_sta_net {net} {
  foreach iterm [$net getITerms] {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [patch_pattern $name]]
    if {[llength $pin] == 1} {
      return [[lindex $pin 0] net]
    }
  }
  utl::error FLW 975 "Patch ECO: no timing net for [$net getName]."
}
# A buffer between a net and some of its loads, made in the database, since the resizer's insert_buffer stops in this
# session with EST-0104 as remove_buffers does. It is placed with its centre at the point given (in database units)
# and legalized with the other new cells; both nets are estimated from their placement.
proc patch_insert_buffer {master name x y net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  est::estimate_parasitic_net [patch_sta_net $net]
  est::estimate_parasitic_net [patch_sta_net $output]
  return $inst
}
proc patch_load_hold {net} {
  set worst 1e9
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    set slack [get_property [get_pins [patch_pattern $name]] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# A trial removal keeps the emptied net with its wire, so that a buffer put back leaves every wire as it was.
proc patch_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 967 "Patch ECO: [$inst getName] is not connected on both sides."
  }
  if {[llength [$output getBTerms]] > 0} {
    if {[llength [$input getBTerms]] > 0} {
      return ""
    }
    set keep $output
    set drop $input
    set drop_side A
  } else {
    set keep $input
    set drop $output
    set drop_side Y
  }
  set undo [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] $keep $drop $drop_side]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  set moved {}
  foreach pin [$drop getITerms] {
    $pin disconnect
    $pin connect $keep
    lappend moved $pin
  }
  set ports {}
  foreach port [$drop getBTerms] {
    $port disconnect
    $port connect $keep
    lappend ports $port
  }
  odb::dbInst_destroy $inst
  est::estimate_parasitic_net [patch_sta_net $keep]
  return [list $undo $moved $ports]
}
proc patch_restore_buffer {record} {
  lassign $record undo moved ports
  lassign $undo name master location orient keep drop drop_side
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach pin $moved {
    $pin disconnect
    $pin connect $drop
  }
  foreach port $ports {
    $port disconnect
    $port connect $drop
  }
  [$inst findITerm [expr {$drop_side eq "Y" ? "A" : "Y"}]] connect $keep
  [$inst findITerm $drop_side] connect $drop
  est::estimate_parasitic_net [patch_sta_net $keep]
  est::estimate_parasitic_net [patch_sta_net $drop]
}
set hold_before [patch_worst_hold]
set removed_buffers {}
set merged_nets {}
set emptied_nets {}
set kept_buffers 0
foreach name $names {
  if {[llength $removed_buffers] >= $remove_most} break
  set record [patch_remove_buffer [$block findInst $name]]
  if {$record eq ""} {
    incr kept_buffers
    continue
  }
  set keep [lindex $record 0 4]
  if {[patch_load_hold $keep] < $remove_margin} {
    patch_restore_buffer $record
    incr kept_buffers
    continue
  }
  lappend removed_buffers $name
  lappend merged_nets $keep
  lappend emptied_nets [lindex $record 0 5]
}
# A merged net that a later removal emptied in turn is no longer there to estimate.
set merged_nets [lmap net [lsort -unique $merged_nets] {
  if {$net in $emptied_nets} continue
  set net
}]
foreach net $emptied_nets {
  odb::dbNet_destroy $net
}
# The extraction is read again, so that the nets of the buffers put back hold their extracted values, and the merged
# nets are estimated over it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach net $merged_nets {
  est::estimate_parasitic_net [patch_sta_net $net]
}
set handle [open $reports/5_6_patch_eco_hold_removed.txt w]
puts $handle [join $removed_buffers \n]
close $handle
utl::info FLW 946 "Patch ECO: [llength $removed_buffers] hold buffers removed, $kept_buffers tried and put back."
patch_report "after the hold buffers"
# Hold may move by a little where a driver now sees the merged net's load, but not below its value before.
if {[patch_worst_hold] < min($hold_before - 1.0, $::env(HOLD_SLACK_MARGIN) * 0.5)} {
  report_checks -path_delay min -group_path_count 5 -format end
  utl::error FLW 947 [format "Patch ECO: hold fell from %.1f to %.1f ps with the hold buffers removed." \
    $hold_before [patch_worst_hold]]
}

# SLEW
# A load over its slew limit lies at the end of a long wire: the detailed route took net21623 (place21624 to _54364_,
# 91.6 um apart) over 220.8 um (r48), and hold buffers by the south edge drive input buffers 30 um north. A buffer
# half-way along the line from the driver to that load splits the wire.
proc patch_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 949 "Patch ECO: unread line in the slew report: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
set repeater [$db findMaster BUFx4f_ASAP7_75t_L]
set slew_pins [patch_slew_violators]
set repeaters {}
foreach pin_name $slew_pins {
  set pin [get_pins [patch_pattern $pin_name]]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 950 "Patch ECO: $pin_name is over the slew limit on $net_name, which no cell drives."
  }
  set load_pin [sta::sta_to_db_pin $pin]
  set load [$load_pin getInst]
  lassign [patch_center $driver] x0 y0
  lassign [patch_center $load] x1 y1
  set name patch_slew_[llength $repeaters]
  patch_insert_buffer $repeater $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $net [list $load_pin]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  lappend repeaters $name
  utl::info FLW 951 [format "Patch ECO: %s over the slew limit on %s (driver %s); %s at (%.1f, %.1f) um" \
    $pin_name $net_name [$driver getName] $name $x $y]
}
patch_report "after the slew repeaters"

# SETUP BY CLOCK DELAY
# A register that misses setup at SS after the changes above is clocked later, where its leaf clock arrives early:
# r48's u_store_port.slots registers took l2_st_ready at -22.3 ps with every cell on the path LVT, clocked 65.9 ps
# before the port budget's reference register. Such registers of one leaf get a buffer of their own between the leaf
# net and their clock pins. The buffer stays only where every such register then meets setup, the hold slack at its
# data and scan inputs stays at half the hold margin or more at SS and FF, and the paths that it launches keep the
# setup margin; otherwise its registers go back to the leaf net. Half the margin, since only the short new clock net
# by the registers is estimated here: the slot registers' scan inputs held 23.5 ps at FF in r48, and the buffer
# takes about 13 ps of it.
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1.0}]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 0.5}]
proc patch_pin_slack {name kind} {
  set pin [get_pins -quiet [patch_pattern $name]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1e9
  }
  return $slack
}
proc patch_register_fits {register} {
  global setup_margin hold_margin
  if {[patch_pin_slack $register/D max] < 0.0} {
    return 0
  }
  foreach input {D SI} {
    if {[patch_pin_slack $register/$input min] < $hold_margin} {
      return 0
    }
  }
  foreach output {Q QN} {
    if {[patch_pin_slack $register/$output max] < $setup_margin} {
      return 0
    }
  }
  return 1
}
# Registers are named as STA names them (brackets plain); the database's names hold them escaped.
set leaves {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
               -sort_by_slack] {
  set end_pin [get_property $end endpoint]
  set db_pin [sta::sta_to_db_pin $end_pin]
  if {$db_pin eq "NULL" || [[$db_pin getMTerm] getName] ne "D"} continue
  set db_clock [[$db_pin getInst] findITerm CLK]
  if {$db_clock eq "NULL" || [$db_clock getNet] eq "NULL"} continue
  set register [file dirname [get_full_name $end_pin]]
  set leaf [get_full_name [get_nets -of_objects [get_pins [patch_pattern $register]/CLK]]]
  dict set leaves $leaf $register [$db_pin getInst]
}
set delayed {}
dict for {leaf members} $leaves {
  set registers [dict keys $members]
  set x 0
  set y 0
  foreach inst [dict values $members] {
    lassign [patch_center $inst] rx ry
    set x [expr {$x + $rx}]
    set y [expr {$y + $ry}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set before [lmap register $registers { patch_pin_slack $register/D max }]
  set db_leaf [[[lindex [dict values $members] 0] findITerm CLK] getNet]
  set name patch_clock_[llength $delayed]
  set buffer [patch_insert_buffer $delay_master $name $x $y $db_leaf \
    [lmap inst [dict values $members] { $inst findITerm CLK }]]
  set after [lmap register $registers { patch_pin_slack $register/D max }]
  set fits 1
  foreach register $registers {
    set fits [expr {$fits && [patch_register_fits $register]}]
  }
  utl::info FLW 952 [format "Patch ECO: %s on leaf %s for %s: setup %s ps before, %s ps after" $name $leaf \
    [join $registers ", "] [join [lmap s $before { format %.1f $s }] /] [join [lmap s $after { format %.1f $s }] /]]
  if {!$fits} {
    foreach inst [dict values $members] {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $db_leaf
    }
    set new_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    est::estimate_parasitic_net [patch_sta_net $db_leaf]
    utl::info FLW 953 "Patch ECO: $name taken out again; its registers are clocked from $leaf as before."
    continue
  }
  lappend delayed $name
}
patch_report "after the clock delays"

# NETS ROUTED AGAIN BY NAME
# flow/patch_eco_nets.txt lists nets whose wires sign-off's routing check faults, one a line with its reason.
set listed {}
if {![info exists ::env(PATCH_NETS)] || ![file readable $::env(PATCH_NETS)]} {
  utl::error FLW 954 "Patch ECO: no list of nets to route again (PATCH_NETS)."
}
set handle [open $::env(PATCH_NETS)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 955 "Patch ECO: no signal net $name, which $::env(PATCH_NETS) lists."
  }
  lappend listed $name
}
close $handle

# LEGALIZATION
# Unchanged cells are locked, so only new cells move. Where they find no room that way, the legalization is run again
# with every cell free, and the nets of the cells that it moves are routed again as well.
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
  utl::warn FLW 956 "Patch ECO: the new cells did not fit between locked cells, so every cell is legalized."
  detailed_placement {*}$placement_arguments
}
check_placement -verbose
patch_report "after legalization"

# CHANGED NETS
# A net counts as changed when its pins changed, when one of its cells moved or changed master, when it lost its wire,
# or when it is listed above. The list goes to the reports; the whole block is routed again below in any case.
lassign [patch_snapshot] nets_after wired_after insts_after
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
foreach name $wired_before {
  if {[$block findNet $name] ne "NULL" && [lsearch -exact -sorted $wired_after $name] < 0} {
    dict set dirty $name 1
  }
}
foreach name $listed {
  dict set dirty $name 1
}
set handle [open $reports/5_6_patch_eco_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] \n]
close $handle
utl::info FLW 957 "Patch ECO: $changed_cells cells new, moved or resized; [dict size $dirty] nets changed."

# The incremental global route makes guides for the changed nets with every wire still in place (with the changed
# nets' wires removed first, the flow's route sent nets of wide fan-out on detours, run r38e). Then every signal wire
# goes and the whole block is routed again from its guides, as in the routed ECO: routed among the kept wires of the
# other nets, r49's first attempt stalled at 1,793 violations from its fourth iteration to its 64th (819 shorts and
# 580 end-of-line keep-outs against kept wires, which the router did not rip up).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_6_patch_eco_congestion.rpt
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
set guideless {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend guideless [$net getName]
  }
}
if {[llength $guideless] > 0} {
  utl::error FLW 958 "Patch ECO: [llength $guideless] nets to route have no guide, such as [lrange $guideless 0 4]."
}
utl::info FLW 959 "Patch ECO: $removed signal wires removed; the whole block is routed again from its guides."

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
# The router can stop with DRT-1231 on a pin without an access point, on a net that this round did not touch (r49's
# first attempt among the kept wires: the scan enable pins of u_operand_ports.me_opa_info[53] and
# u_load_port.g_entry[2].stored_data[377], 3.5 minutes in). The wires of those pins' nets are then removed too, and the
# route runs again, up to three times.
set drc_report $reports/5_6_patch_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  utl::info FLW 961 "Patch ECO: detailed route, attempt $attempt."
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 3 || [llength $pins] == 0} {
    utl::error FLW 976 "Patch ECO: the detailed route stopped: $message"
  }
  set unwired {}
  foreach {_ pin_name} $pins {
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
      utl::error FLW 980 "Patch ECO: unread pin $pin_name in DRT-1231."
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      utl::error FLW 981 "Patch ECO: no pin $pin_name in the database (DRT-1231)."
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unwired [$net getName]
    }
  }
  utl::warn FLW 982 "Patch ECO: DRT-1231 on [expr {[llength $pins] / 2}] pins; wires of [join $unwired {, }] removed."
}

# ROUTE CHECKS
if {![file readable $drc_report]} {
  utl::error FLW 962 "Patch ECO: the detailed router wrote no violation report ($drc_report)."
}
set handle [open $drc_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  utl::error FLW 963 "Patch ECO: the detailed route left $violations violations ($drc_report)."
}
if {![design_is_routed]} {
  utl::error FLW 964 "Patch ECO: nets are left unrouted."
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco_results/5_route.odb
# The constraints as this session read them, with the reference registers chosen on the extracted parasitics.
write_sdc $eco_results/5_route.sdc
