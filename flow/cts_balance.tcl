# BRANCH BALANCE
# The tree builder balances the branches of the clock gates to within about 70 ps of each other, and a 512-bit port
# register group that arrives 67 ps ahead of the mean breaks the 30 ps window at the ports and makes hold repair pay
# for the difference with buffers (run r15). Each branch whose registers arrive more than a tolerance ahead of
# clk_core's mean gets clock buffers at its root, one for every 30 ps a round, rounded to the nearest step, until it
# is within the tolerance. A branch less than half a step early gets none: with at least one buffer for any branch
# more than the tolerance ahead, the store port's output gate took one when it was 10.0 ps ahead in the last round,
# the rounds did not settle, and its 220 l2_st_data registers ended up to 34.8 ps late at SS (run r38; the same tree stage with rounded steps put every port register
# within 30 ps, run r38t). aclk's branches take the same target, since its registers exchange data with clk_core's on
# aligned edges. The buffers go ahead of the branch's root cell, on the clock gate's CLK or the branch buffer's input,
# so that the gate's enable is captured later by the same amount and the root cell still drives its own tree. With the
# buffers after the gate, enables launched from late registers missed setup by up to 101.6 ps at sign-off, against a
# gate clocked 245 ps ahead of its launch register (run r17). Each macro's clock pin is brought to 50 ps ahead of the
# mean in the same way, so that the macros' input hold needs no buffer chains and the read path keeps the time. Late
# branches and macros are left as they are.
#
# A branch's buffers sit near the driver of the root's clock net, not at the root, and the last of them is a strong
# buffer that drives the wire to the root. With BUFx4 buffers at the root, the tree buffer drove the long wire alone,
# and its stage read 118 ps extracted where the placement estimate had judged the branch on time, so u_read_control's
# registers came 105 ps late (run r45c). They stand balance_offset along the way to the root, at most halfway, so
# that each branch's buffers keep apart from the tree buffer and from the other branches' buffers: placed on the
# driver itself, five BUFx12f and nine BUFx4 stood with seven BUFx24 of the tree in a patch of 6 by 3 um by
# clk_core's pin, where the static drop failed (3.46% on VDD, run r46en).
#
# The rounds go on until no branch is more than the tolerance early, up to balance_rounds: after the far-root move
# six rounds left seven branches still taking buffers and an ungated branch 86 ps early (run r46e).
set balance_cell BUFx4_ASAP7_75t_L
set wire_driver_cell BUFx12f_ASAP7_75t_L
set balance_tolerance 10.0
set macro_lead 50.0
set buffer_step 30.0
set balance_rounds 12
set balance_offset 10.0

# branch_root, the branch root of a register, is defined in post_cts.tcl, which sources this file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
# OpenSTA's names drop the database's escapes ahead of brackets; the database's names are compared without them.
set ::aclk_registers {}
foreach register [all_registers -clock [get_clocks aclk] -edge_triggered] {
  dict set ::aclk_registers [get_full_name $register] 1
}
proc is_aclk_register {name} {
  return [dict exists $::aclk_registers [string map {\\ {}} $name]]
}
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [branch_root $inst]
  if {$root eq ""} continue
  dict lappend branches $root [$inst getName]
}

# MACRO PIN ISOLATION
# Each macro's clock pin (25 fF) gets its own buffer before the rounds. Added after them, the buffers took the pins'
# load off the shared nets, and the registers on those nets came in earlier than the rounds had judged them: the
# mean fell from the rounds' 518.5 ps to 494.5 ps, and u_array3.issue_data[327] from 509.1 ps to 424.1 ps with no
# buffer on its own path (run r34).
set balance_count 0
foreach macro $macros {
  set box [[$macro findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr balance_count
  insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [$macro getName]/clk] \
    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count -location $location
}

# Instance that drives the net of an odb pin, or the pin's own instance where a port drives it
proc pin_driver {pin} {
  set driver [$pin getInst]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  return $driver
}

set wire_drivers {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set clock_sum {}
  set clock_count {}
  set branch_mean {}
  set branch_clock {}
  dict for {root registers} $branches {
    set sum 0.0
    foreach name $registers {
      set pin [get_pins $name/CLK]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set clock_name [expr {[is_aclk_register [lindex $registers 0]] ? "aclk" : "clk_core"}]
    dict set branch_mean $root [expr {$sum / [llength $registers]}]
    dict set branch_clock $root $clock_name
    dict incr clock_count $clock_name [llength $registers]
    dict set clock_sum $clock_name [expr {([dict exists $clock_sum $clock_name] ? [dict get $clock_sum $clock_name] : 0.0) + $sum}]
  }

  set inserted 0
  set target [expr {[dict get $clock_sum clk_core] / [dict get $clock_count clk_core]}]
  dict for {root mean} $branch_mean {
    if {$mean >= $target - $balance_tolerance} continue
    set count [expr {int(($target - $mean) / $buffer_step + 0.5)}]
    if {$count < 1} continue
    if {![dict exists $wire_drivers $root]} {
      set input [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
      lassign [[pin_driver [$root findITerm $input]] getLocation] x y
      lassign [$root getLocation] root_x root_y
      set span [expr {abs($root_x - $x) + abs($root_y - $y)}]
      set shift [expr {$span > 0 ? min(0.5, $balance_offset * $dbu / double($span)) : 0.0}]
      set location [list [expr {($x + $shift * ($root_x - $x)) / double($dbu)}] \
        [expr {($y + $shift * ($root_y - $y)) / double($dbu)}]]
      incr balance_count
      insert_buffer -buffer_cell $wire_driver_cell -load_pins [get_pins [$root getName]/$input] \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count -location $location
      dict set wire_drivers $root [list [pin_driver [$root findITerm $input]] $location]
      incr count -1
    }
    lassign [dict get $wire_drivers $root] wire_driver location
    set pin [get_pins [$wire_driver getName]/A]
    for {set step 0} {$step < $count} {incr step} {
      incr balance_count
      insert_buffer -buffer_cell $balance_cell -load_pins $pin -buffer_name clock_balance_$balance_count \
        -net_name clock_balance_net_$balance_count -location $location
    }
    incr inserted
  }
  utl::info FLW 960 "Branch balance round $round: $inserted branches more than $balance_tolerance ps ahead of [format %.1f $target] ps got buffers."
  if {$inserted == 0} break
}

# MACRO CLOCK PINS
# Done once against the final mean, with each buffer at the macro's clock pin.
estimate_parasitics -placement
set sum 0.0
set count 0
dict for {root registers} $branches {
  if {[is_aclk_register [lindex $registers 0]]} continue
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
    incr count
  }
}
set target [expr {$sum / $count}]
set moved 0
foreach macro $macros {
  set pin [get_pins [$macro getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set lag [expr {$target - $macro_lead - $arrival}]
  if {$lag <= $balance_tolerance} continue
  set box [[$macro findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set step 0} {$step < max(1, int($lag / $buffer_step))} {incr step} {
    incr balance_count
    insert_buffer -buffer_cell $balance_cell -load_pins $pin -buffer_name clock_balance_$balance_count \
      -net_name clock_balance_net_$balance_count -location $location
  }
  incr moved
}
utl::info FLW 961 "[llength $macros] macros against [format %.1f $target] ps: $moved got buffers."
global_connect
