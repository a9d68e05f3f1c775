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
set leaf_nets {}
set far_sinks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [clock_driver $net] eq ""} continue
  set root [branch_root $inst]
  dict set leaf_nets $root [$net getName] 1
  if {[pin_distance $pin [clock_driver $net]] > $far_sink_um} {
    lappend far_sinks [list $inst $root]
  }
}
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
