# TIMING REPAIR AFTER THE TREE
# Port budgets count from the register nearest the mean clock arrival, which exists only once the tree is built and
# balanced, so the constraints are read again after the balance and the chains' second stitch, ahead of timing
# repair. Until then the placement's constraints stand, with the clocks propagated. Read at the top of this script,
# as up to commit ffa39b0, they chose u_passthrough.out_data[256], then 64.5 um from its leaf driver, whose arrival
# the far-sink move below changed: hold repair then needed 7,627 buffers against 4,417 the run before (tree stages
# of the stopped runs r39), and in r38 the same register had been chosen before the balance too.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Branch root of a register: the clock gate or branch buffer that drives its clock tree, or "" at the clock's root
proc branch_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match *_ungated_buffer [$driver getName]]} {
      return $driver
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# UPPER TREE AT ITS LOADS
# The tree builder puts the upper buffers of clk_core's tree where its H-tree points fall. On r46e's placement the
# east half's level-2 to level-4 buffers (seven BUFx24) stood in one column at x = 155.95 um in the pocket by
# clk_core's pin, and their nets ran 100 to 170 um to the clock gates of the store port, the pass-through, operand
# port B and the result port. The wire from clkbuf_4_15_0 to the result port's input gate took 78 ps at SS in the
# extraction of the final database, the gate's registers came +61 ps after clk_core's mean, hold repair padded
# me_res_data's inputs, and the stacked buffers with the balance's buffers beside them failed the static drop at the
# pin (run r46en). Each upper buffer of the tree therefore moves to the middle of its loads' bounding box, level 4
# first, then each level above to the middle of its moved children, out of the macros and the hard blockages. The
# tree builder's dummy loads (clkload*) move with their driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::upper_keepout 1.5
set ::upper_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::upper_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::upper_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Point outside every macro and hard blockage: a point inside one goes to its nearest edge and the keep-out beyond
proc upper_free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {int($::upper_keepout * [[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::upper_blocks {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set options [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]]]
      set options [lmap option $options {
        lassign $option cost ox oy
        expr {$ox > [$core xMin] && $ox < [$core xMax] && $oy > [$core yMin] && $oy < [$core yMax] ? $option : [continue]}
      }]
      lassign [lindex [lsort -integer -index 0 $options] 0] cost x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}
# Middle of the bounding box of a tree buffer's loads, outside the macros, or "" for a buffer without real loads
proc upper_middle {inst} {
  set x0 ""
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin getInst] eq $inst || [string match clkload* [[$pin getInst] getName]]} continue
    lassign [$pin getAvgXY] found px py
    if {$x0 eq ""} {
      lassign [list $px $py $px $py] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $px)}]
    set y0 [expr {min($y0, $py)}]
    set x1 [expr {max($x1, $px)}]
    set y1 [expr {max($y1, $py)}]
  }
  if {$x0 eq ""} {
    return ""
  }
  return [upper_free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
# Moves a tree buffer's centre to a point, with its dummy loads beside it; returns the distance moved in um
proc upper_move {inst point} {
  lassign $point x y
  set box [$inst getBBox]
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {$x - [$box getDX] / 2}]
  set new_y [expr {$y - [$box getDY] / 2}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match clkload* [[$pin getInst] getName]]} {
      [$pin getInst] setLocation [expr {$new_x + [$box getDX]}] $new_y
      [$pin getInst] setPlacementStatus PLACED
    }
  }
  return [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc upper_pin_distance {pin inst} {
  lassign [$pin getAvgXY] found px py
  set box [$inst getBBox]
  return [expr {(abs($px - ([$box xMin] + [$box xMax]) / 2) + abs($py - ([$box yMin] + [$box yMax]) / 2)) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# The tree builder's repeaters on long upper nets (wire*) go first, so that the loads behind them are seen where
# they are: the result port's input gate hung behind one, 158 um from its level-4 buffer (tree stage of run r47).
set repeaters_removed 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || ![regexp {^clknet_[0-4]_\d+_0_clk_core$} [$input getName]]} continue
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $inst} continue
    $pin disconnect
    $pin connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr repeaters_removed
}
utl::info FLW 978 "$repeaters_removed repeaters removed from clk_core's upper tree nets."
# A branch root (a clock gate or an ungated branch buffer) drives the first buffer of its own tree. The result port's
# input gate, an ICGx1, stood 40.7 um from that buffer: its output slew was 115 ps at SS, the gate and that buffer
# took 129 ps together on the placement estimate, and its 512 input registers came up to +37.7 ps after clk_core's
# mean (tree stage of run r47b). A root more than root_reach from the middle of its own loads moves there, so that the
# long wire hangs on the strong tree buffer above it and the gate drives a short net.
set root_reach 8.0
set roots_moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output GCLK
  } elseif {[string match *_ungated_buffer [$inst getName]]} {
    set output Y
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set x0 ""
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} continue
    lassign [$pin getAvgXY] found px py
    if {$x0 eq ""} {
      lassign [list $px $py $px $py] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $px)}]
    set y0 [expr {min($y0, $py)}]
    set x1 [expr {max($x1, $px)}]
    set y1 [expr {max($y1, $py)}]
  }
  if {$x0 eq ""} continue
  lassign [upper_free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
  set box [$inst getBBox]
  set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  if {$distance <= $root_reach} continue
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  incr roots_moved
  utl::info FLW 979 [format "Branch root %s moved %.1f um to the middle of its loads." [$inst getName] $distance]
}
utl::info FLW 980 "$roots_moved branch roots moved to the middle of their loads."
set upper_levels {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([1-4])_\d+_0_clk_core$} [$inst getName]  -> level]} {
    dict lappend upper_levels $level $inst
  }
}
# Level 4 drives the branch roots. Its loads were clustered by the H-tree's points, so that one level-4 net reached
# clock gates 150 um apart: each level-4 buffer moves to the middle of its loads, and each load then goes to the
# nearest level-4 buffer where that is at least upper_gain nearer, for up to upper_rounds rounds.
set upper_gain 20.0
set upper_rounds 4
set level4 [dict get $upper_levels 4]
for {set round 1} {$round <= $upper_rounds} {incr round} {
  foreach inst $level4 {
    set point [upper_middle $inst]
    if {$point ne ""} {
      upper_move $inst $point
    }
  }
  set taken 0
  foreach inst $level4 {
    set loads [lmap pin [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$pin getInst] eq $inst || [string match clkload* [[$pin getInst] getName]] ? [continue] : $pin}
    }]
    foreach pin $loads {
      if {[llength $loads] <= 1} break
      set distance [upper_pin_distance $pin $inst]
      set nearest $inst
      foreach other $level4 {
        if {[upper_pin_distance $pin $other] < [upper_pin_distance $pin $nearest]} {
          set nearest $other
        }
      }
      if {$nearest eq $inst || [upper_pin_distance $pin $nearest] > $distance - $upper_gain} continue
      $pin disconnect
      $pin connect [[$nearest findITerm Y] getNet]
      set loads [lsearch -all -inline -not -exact $loads $pin]
      incr taken
    }
  }
  utl::info FLW 977 "Upper tree round $round: $taken loads taken to a nearer level-4 buffer."
  if {$taken == 0} break
}
set upper_moved 0
foreach level {4 3 2 1} {
  foreach inst [dict get $upper_levels $level] {
    set point [upper_middle $inst]
    if {$point eq ""} continue
    set distance [upper_move $inst $point]
    if {$distance < 1.0} continue
    incr upper_moved
    utl::info FLW 973 [format "Tree buffer %s moved %.1f um to (%.1f, %.1f), the middle of its loads." \
      [$inst getName] $distance [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
  }
}
utl::info FLW 974 "$upper_moved upper tree buffers of clk_core moved to the middle of their loads."
detailed_placement
estimate_parasitics -placement

# FAR CLOCK SINKS
# The tree builder's clusters leave a few registers far from the leaf buffer that drives them: u_array3.read_swap sat
# 59.4 um from its driver, and its clock pin saw 68.9 ps of slew at TT on routed parasitics against the clocks
# check's 60 ps (run r38). A register more than far_sink_um from its driver, in Manhattan distance, moves to the
# nearest leaf net of its own branch when that one's driver is nearer than far_sink_um, so that its arrival stays
# that of its branch. Otherwise it gets a buffer halfway along, which halves the wire that each driver sees; that
# costs a buffer's delay, and a port register that took one, u_passthrough.out_data[256], arrived 35.9 ps after
# clk_core's mean at SS against the 30 ps window of scripts/check_clock_arrival.tcl (tree stage of run r39).
# This goes ahead of the branch balance, which counts what it changed.
set far_sink_um 55.0
set far_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# A clock net that also drives a buffer of the tree (other than the tree builder's dummy loads) is an inner net: a register on it is clocked a stage or more
# ahead of its branch. The tree builder hung u_store_port.l2_st_tag[4], a chain's last register, on the first level
# of the store port's output tree, 52.5 ps ahead of clk_core's mean at SS (tree stage of run r47c). Such a register
# moves to the nearest leaf net of its own branch, if one is within far_sink_um.
proc inner_clock_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]
        && ![string match clkload* [[$pin getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_nets {}
set far_sinks {}
set inner_sinks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [clock_driver $net] eq ""} continue
  set root [branch_root $inst]
  if {[inner_clock_net $net]} {
    lappend inner_sinks [list $inst $root]
    continue
  }
  dict set leaf_nets $root [$net getName] 1
  if {[pin_distance $pin [clock_driver $net]] > $far_sink_um} {
    lappend far_sinks [list $inst $root]
  }
}
set inner_moved 0
foreach sink $inner_sinks {
  lassign $sink inst root
  if {![dict exists $leaf_nets $root]} continue
  set pin [$inst findITerm CLK]
  set nearest ""
  set nearest_distance $far_sink_um
  foreach name [dict keys [dict get $leaf_nets $root]] {
    set leaf [$block findNet $name]
    set leaf_distance [pin_distance $pin [clock_driver $leaf]]
    if {$leaf_distance <= $nearest_distance} {
      set nearest $leaf
      set nearest_distance $leaf_distance
    }
  }
  if {$nearest eq ""} continue
  utl::info FLW 981 [format "Clock pin of %s on the inner net %s moved to the leaf net %s, %.1f um away." \
    [$inst getName] [[$pin getNet] getName] [$nearest getName] $nearest_distance]
  $pin disconnect
  $pin connect $nearest
  incr inner_moved
}
utl::info FLW 982 "[llength $inner_sinks] registers on inner clock nets: $inner_moved moved to a leaf net of their branch."
set far_moved 0
set far_buffered 0
foreach sink $far_sinks {
  lassign $sink inst root
  set pin [$inst findITerm CLK]
  set distance [pin_distance $pin [clock_driver [$pin getNet]]]
  set nearest ""
  set nearest_distance $distance
  foreach name [dict keys [dict get $leaf_nets $root]] {
    set leaf [$block findNet $name]
    set leaf_distance [pin_distance $pin [clock_driver $leaf]]
    if {$leaf_distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $leaf_distance
    }
  }
  if {$nearest ne "" && $nearest_distance <= $far_sink_um} {
    $pin disconnect
    $pin connect $nearest
    incr far_moved
    utl::info FLW 962 [format "Clock pin of %s %.1f um from its driver moved to %s, %.1f um away." \
      [$inst getName] $distance [$nearest getName] $nearest_distance]
    continue
  }
  lassign [$pin getAvgXY] found sink_x sink_y
  lassign [[clock_driver [$pin getNet]] getAvgXY] found driver_x driver_y
  incr far_buffered
  insert_buffer -buffer_cell $far_cell -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {($sink_x + $driver_x) / 2.0 / $dbu}] [expr {($sink_y + $driver_y) / 2.0 / $dbu}]] \
    -buffer_name clock_far_$far_buffered -net_name clock_far_net_$far_buffered
  utl::info FLW 962 [format "Clock pin of %s %.1f um from its driver: buffer clock_far_%d halfway." \
    [$inst getName] $distance $far_buffered]
}
utl::info FLW 963 "[llength $far_sinks] clock pins more than $far_sink_um um from their driver:\
  $far_moved moved to a nearer leaf of their branch, $far_buffered buffered halfway."
if {$far_moved > 0} {
  estimate_parasitics -placement
}

# FAR BRANCH ROOTS
# A clock gate or branch buffer far from its level-4 tree buffer takes the nearest level-4 net instead.
set far_root_um 60.0
set level4 {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_4_\d+_0_clk_core$} [$inst getName]]} {
    lappend level4 $inst
  }
}
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set retapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!([string match ICG* $master] || [string match *_ungated_buffer [$inst getName]])} continue
  set pin [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set net [$pin getNet]
  set source ""
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[regexp {^clkbuf_4_\d+_0_clk_core$} [$cell getName]]} {
      set source $cell
      break
    }
    if {![string match wire* [$cell getName]]} break
    set net [[lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] && [$term getSigType] eq "SIGNAL" ? $term : [continue]}}] 0] getNet]
  }
  if {$source eq ""} continue
  set distance [inst_distance $inst $source]
  if {$distance <= $far_root_um} continue
  set nearest $source
  foreach candidate $level4 {
    if {[inst_distance $inst $candidate] < [inst_distance $inst $nearest]} {
      set nearest $candidate
    }
  }
  if {[inst_distance $inst $nearest] > $distance - 30.0} continue
  $pin disconnect
  $pin connect [[$nearest findITerm Y] getNet]
  incr retapped
  utl::info FLW 969 [format "Branch root %s %.1f um from %s taken to %s, %.1f um away." [$inst getName] $distance \
    [$source getName] [$nearest getName] [inst_distance $inst $nearest]]
}
utl::info FLW 970 "$retapped branch roots taken to a nearer level-4 net."
estimate_parasitics -placement

# PORTS UNDER CASE ANALYSIS
# buffer_ports leaves out the inputs that the constraints hold constant, and repair_design does not buffer a net that
# a port drives. test_mode enters at the north-west corner and reaches the reset synchronizers' bypass gates 45 um and
# 270 um away, and its loads saw 1.245 ns of slew at SS against 0.32 ns (run r38). It gets a buffer at its pin, and
# the slew repair below buffers the long net after it.
foreach port_name {test_mode} {
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port_name] -location $location \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  utl::info FLW 964 "Input $port_name under case analysis got a buffer at its pin."
}
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] cts_macro_clock.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_scan_order.tcl]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is static in functional mode and changes only in shift mode, whose constraints time it at 10 ns with a
# 2.5 ns input budget. From the tree on, its setup paths at 1 ns are left out of repair, which keeps its hold paths.
# Sign-off reads the constraints without this exception.
set_false_path -setup -from [get_ports scan_en]

# CLOCK GATE ENABLES
# A clock gate is clocked ahead of its registers by the depth of the tree that it drives, so its enable setup check is
# seen only now: placement judged it with ideal clocks. The store port's output gate, clocked 205 ps before
# clk_core's mean, missed its enable setup from l2_st_ready by 10.7 ps at the tree stage, and repair left it at -15.2
# ps after global route (run r39), since the enable's last gate, an OA211 with its other inputs beside the store
# port's state registers, sat 80 um from the clock gate. On r39's tree database, moving that gate half, 0.8 and all
# the way to the clock gate gave +20.5, +27.4 and +9.4 ps, with its other paths still over 165 ps of slack. So the
# combinational cell that drives an enable that misses setup moves gate_pull of the way to its clock gate.
set gate_pull 0.8
estimate_parasitics -placement
set pulled 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {![string is double -strict $slack] || $slack >= 0} continue
  set driver [clock_driver [$enable getNet]]
  if {$driver eq ""} continue
  set cell [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG)} [[$cell getMaster] getName]]} continue
  lassign [$cell getLocation] cell_x cell_y
  lassign [$inst getLocation] gate_x gate_y
  $cell setLocation [expr {int($cell_x + $gate_pull * ($gate_x - $cell_x))}] \
    [expr {int($cell_y + $gate_pull * ($gate_y - $cell_y))}]
  incr pulled
  utl::info FLW 971 [format "Enable of %s misses setup by %.1f ps: %s moved %.1f um towards it." [$inst getName] \
    [expr {-$slack}] [$cell getName] [expr {$gate_pull * (abs($gate_x - $cell_x) + abs($gate_y - $cell_y)) / double($dbu)}]]
}
utl::info FLW 972 "$pulled enable drivers moved towards their clock gates."
estimate_parasitics -placement
# The chains are stitched again after the tree, and some new hops are long: a scan input of a store entry saw a
# 1.017 ns slew against the 0.32 ns limit at sign-off (run r17). Slew and capacitance are repaired with a fifth of
# the limit kept back for the routes' detours.
# The resizer does not repair a net that case analysis holds constant, so test_mode's case is lifted for this repair
# and set again after it (in a probe on r38's tree, it then put 3 buffers on test_mode's net and left no slew over).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.txt
# Setup is repaired to 60 ps of margin: placement parasitics read setup about 60 ps better than the global route
# does, and with the 10 ps of config.mk the route left TNS -4.99 ns; with 60 it left -0.73 ns and hold repair
# needed 5,794 buffers instead of 7,397 (runs r20 and r21). Floorplan repair keeps config.mk's margin.
set ::env(SETUP_SLACK_MARGIN) 60
# Hold repair needs about 14,500 buffers, over the default limit of 20% of the instances (RSZ-0060, run r11).
repair_timing_helper -max_buffer_percent 40

# The legalizer may move a cell up to 80 um. With its default reach of about 27 um, 79 cells around the result port's
# input registers found no site after 11,568 hold buffers went in (run r46).
detailed_placement -max_displacement 80
