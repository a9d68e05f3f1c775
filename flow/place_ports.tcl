# PORT CELLS OVER THE MACRO ROWS
# Pins on the north and south edges above a macro reach their buffer and port register on M5 or M7 straight across
# the macro. Global placement leaves those cells at the die edge beside the macro, and legalization then moves them
# sideways into the nearest channel, so hundreds of bus wires ran along the edge on M6, the one horizontal layer over
# a macro (run r14). The buffer and the register of each such pin are moved here to the macro's inner edge, at the
# pin's x, before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set gap [expr {round(0.5 * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macro_boxes [$inst getBBox]
}

# The macro under a pin of the given edge, or an empty string
proc macro_under {boxes x edge die halo} {
  foreach box $boxes {
    if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
    if {$edge eq "south" && [$box yMin] < [$die yMax] / 2} {
      return $box
    }
    if {$edge eq "north" && [$box yMin] > [$die yMax] / 2} {
      return $box
    }
  }
  return ""
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# The net on a two-pin cell's other side
proc other_net {inst from} {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin_net [$pin getNet]
    if {$pin_net ne "NULL" && $pin_net ne $from} {
      return $pin_net
    }
  }
  return ""
}

set moved_buffers 0
set moved_registers 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set edge north
  } else {
    continue
  }
  set box [macro_under $macro_boxes $x $edge $die $halo]
  if {$box eq ""} continue

  # y of the buffer and, one row further in, of the register
  if {$edge eq "south"} {
    set buffer_y [expr {[$box yMax] + $halo + $gap}]
    set register_y [expr {$buffer_y + 2 * $gap}]
  } else {
    set buffer_y [expr {[$box yMin] - $halo - $gap - round(0.27 * $dbu)}]
    set register_y [expr {$buffer_y - 2 * $gap}]
  }

  # The port net holds the port buffer alone, with the port register on its other side.
  set cells [$net getITerms]
  if {[llength $cells] != 1} continue
  set buffer [[lindex $cells 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  move_to $buffer $x $buffer_y
  incr moved_buffers

  # The register may sit behind an inverter, since the scan flops have only QN, or a repair buffer.
  set chain [list $buffer]
  set registers {}
  set from $net
  for {set step 0} {$step < 3 && [llength $registers] == 0} {incr step} {
    set cell [lindex $chain end]
    set inner_net [other_net $cell $from]
    if {$inner_net eq ""} break
    set inverters {}
    foreach pin [$inner_net getITerms] {
      set inst [$pin getInst]
      if {$inst eq $cell} continue
      if {[string match SDF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] in {D QN}} {
        lappend registers $inst
      } elseif {[string match {INV*} [[$inst getMaster] getName]] || [string match {BUF*} [[$inst getMaster] getName]]} {
        lappend inverters $inst
      }
    }
    if {[llength $registers] == 0 && [llength $inverters] == 1} {
      lappend chain [lindex $inverters 0]
      set from $inner_net
    }
  }
  if {[llength $registers] == 1} {
    foreach inst [lrange $chain 1 end] {
      move_to $inst $x $buffer_y
    }
    move_to [lindex $registers 0] $x $register_y
    incr moved_registers
  }
}
utl::info FLW 940 "Moved $moved_buffers port buffers and $moved_registers port registers to the inner edge of their macro."
