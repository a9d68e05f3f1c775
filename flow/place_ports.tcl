# PORT CELLS ON THE INNER EDGE OF THE MACRO ROWS
# Global placement left the buffer and register of a north or south pin at the die edge. Over a macro, legalization
# then moved them sideways into the nearest channel, and beside the macros they pulled the crossbar's last gates into
# the pair channels. Either way the buses ran along the edge over the macros on M6, the one horizontal layer there
# (runs r14 to r16). The register and buffer of every north and south pin go to the inner edge of their macro row
# instead, at the pin's x, so that the pin reaches them on its own vertical layer and the crossbar stays in the
# central channel. Pins over the gap between the pairs keep their cells in the gap's pocket at the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set gap [expr {round(0.5 * $dbu)}]

# Inner edges of the rows, and the x spans of the macros
set south_edge [$die yMin]
set north_edge [$die yMax]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  if {[$box yMin] < [$die yMax] / 2} {
    set south_edge [expr {max($south_edge, [$box yMax] + $halo)}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin] - $halo)}]
  }
}

# The gaps between the pairs are the hard blockages that lie between macros.
set gap_spans {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set over_macro 0
  foreach span $macro_spans {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      set over_macro 1
    }
  }
  if {!$over_macro} {
    lappend gap_spans [list [$box xMin] [$box xMax]]
  }
}

proc in_spans {x spans} {
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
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

# Before global placement the port register of each pin is placed on the inner edge and locked, so that the
# placer builds the logic behind it around that spot. Eight rows in turn keep the registers of neighbouring pins
# from overlapping. After global placement the registers are released for legalization and the port buffers that
# the flow has inserted since are moved between pin and register.
set stage $::env(PORT_CELLS_STAGE)
set moved_buffers 0
set moved_registers 0
set released 0
if {$stage eq "release"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
set row_height [expr {round(0.27 * $dbu)}]
set index 0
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
  if {[in_spans $x $gap_spans]} continue

  # y of the buffer and, further in, of the register
  set row [expr {$index % 8}]
  incr index
  if {$edge eq "south"} {
    set buffer_y [expr {$south_edge + $gap}]
    set register_y [expr {$buffer_y + 2 * $gap + $row * $row_height}]
  } else {
    set buffer_y [expr {$north_edge - $gap - $row_height}]
    set register_y [expr {$buffer_y - 2 * $gap - $row * $row_height}]
  }

  # Walk from the pin through buffers and inverters to the one register behind them. The scan flops have only QN,
  # so an output register often sits behind an inverter.
  set chain {}
  set registers {}
  set from $net
  set inner_net $net
  for {set step 0} {$step < 4 && [llength $registers] == 0} {incr step} {
    set passes {}
    foreach pin [$inner_net getITerms] {
      set inst [$pin getInst]
      if {$inst in $chain} continue
      if {[string match SDF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] in {D QN}} {
        lappend registers $inst
      } elseif {[string match {INV*} [[$inst getMaster] getName]] || [string match {BUF*} [[$inst getMaster] getName]]} {
        lappend passes $inst
      }
    }
    if {[llength $registers] > 0 || [llength $passes] != 1} break
    set cell [lindex $passes 0]
    lappend chain $cell
    set next [other_net $cell $inner_net]
    if {$next eq ""} break
    set inner_net $next
  }

  if {$stage eq "release"} {
    foreach inst $chain {
      move_to $inst $x $buffer_y
      incr moved_buffers
    }
  } elseif {[llength $registers] == 1} {
    set register [lindex $registers 0]
    move_to $register $x $register_y
    $register setPlacementStatus LOCKED
    incr moved_registers
  }
}
utl::info FLW 940 "Port cells ($stage): $moved_registers registers locked, $released released and $moved_buffers buffers moved to the inner edge of their macro row."
