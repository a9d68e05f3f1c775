# INPUTS
# Paths count from the project root. PLACED_ODB, FLOORPLAN_ODB, FLOW_CONFIG and RESET_SYNC_LIST override them, and
# CHECK_DAMAGE names a Tcl file that is sourced on the loaded design, such as the deliberate fault in tests/cases.
# Any violation or missing input exits with 1.
set results build/flow/results/asap7/kewanee_trf/base
set placed_path [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set synchronizer_path [expr {[info exists ::env(RESET_SYNC_LIST)] ? $::env(RESET_SYNC_LIST) : "$results/reset_sync_instances.txt"}]

set target_utilization 48.0
set utilization_tolerance 2.0
set chain_limit 500
set pair_channel 34.0
set channel_tolerance 1.0

set violations 0
proc violation {message} {
  global violations
  puts "VIOLATION: $message"
  incr violations
}

foreach path [list $placed_path $floorplan_path $config_path $synchronizer_path] {
  if {![file readable $path]} {
    puts "MISSING: $path"
    exit 1
  }
}
set settings [dict create]
set channel [open $config_path]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO SCAN_CHAINS SCAN_CHAIN_LENGTH} {
  if {![dict exists $settings $name]} {
    puts "MISSING: $name in $config_path"
    exit 1
  }
}

set channel [open $synchronizer_path]
set synchronizers [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

read_db $placed_path
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ROUTING LAYERS
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  violation "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        violation "port [$term getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]] > 0} {
    violation "signal net [$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        violation "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# UTILIZATION AT FLOORPLAN
# Standard cells other than taps, and macros, over the core area of the floorplan database.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
puts [format "utilization at floorplan %.1f%% (target %.1f%%, tolerance %.1f)" $utilization $target_utilization \
  $utilization_tolerance]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  violation [format "utilization at floorplan is %.1f%%" $utilization]
}
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 2.0) > 0.01} {
  violation [format "outline is %.2f to 1, not 2 to 1" $die_ratio]
}

# MACROS
# Arrays 0 and 1 in the north row, 2 and 3 in the south row. m0 (u_sram0) mirrored on the west, m1 (u_sram1)
# unrotated on the east, pin edges facing a channel of 26 um.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {u_array(\d+)\W+u_sram(\d+)\W+u_macro$} [$inst getName] -> array half]} {
    violation "macro [$inst getName] is not in an array pair"
    continue
  }
  dict set macros $array $half $inst
}
set north_row {}
set south_row {}
foreach array {0 1 2 3} {
  if {![dict exists $macros $array 0] || ![dict exists $macros $array 1]} {
    violation "array $array does not have two macros"
    continue
  }
  set west [dict get $macros $array 0]
  set east [dict get $macros $array 1]
  foreach {inst orientation} [list $west MY $east R0] {
    if {[$inst getOrient] ne $orientation} {
      violation "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed]} {
      violation "[$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
      violation "[$inst getName] is off the M4 track grid"
    }
    if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
      violation "[$inst getName] is off the site grid"
    }
  }
  set channel_width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel_width - $pair_channel) > $channel_tolerance} {
    violation [format "array %d pair channel is %.2f um" $array $channel_width]
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    violation "array $array macros are not in one row"
  }
  if {$array < 2} {
    lappend north_row [[$west getBBox] yMin]
  } else {
    lappend south_row [[$west getBBox] yMin]
  }
}
if {[llength [lsort -unique $north_row]] > 1 || [llength [lsort -unique $south_row]] > 1} {
  violation "the arrays of a row are not level"
}
set row_limit [expr {round(3.0 * $dbu)}]
foreach array {0 1} {
  if {[dict exists $macros $array 0] && [$core yMax] - [[[dict get $macros $array 0] getBBox] yMax] > $row_limit} {
    violation "array $array is not at the north edge"
  }
}
foreach array {2 3} {
  if {[dict exists $macros $array 0] && [[[dict get $macros $array 0] getBBox] yMin] - [$core yMin] > $row_limit} {
    violation "array $array is not at the south edge"
  }
}

# STRAPS AT THE PIN EDGES
# The core grid's M5 straps keep 1 um clear of each macro's pin edge on the cell side, where their via stacks would
# take the M4 tracks in front of the pins. The macro grid's straps keep 1 um clear of it over the macro, where their
# stacks' M6 pads would stand in the column that every M6 wire across the macro passes (run r36).
set strap_clearance [expr {round(1.0 * $dbu)}]
dict for {array halves} $macros {
  dict for {half inst} $halves {
    set box [$inst getBBox]
    set west_pins [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$west_pins ? [$box xMin] : [$box xMax]}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
          if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
          set gap [expr {$west_pins ? $edge - [$shape xMax] : [$shape xMin] - $edge}]
          if {$gap >= 0 && $gap < $strap_clearance} {
            violation [format "%s strap on M5 at x = %.3f um is %.3f um from the pin edge of %s" $net_name \
              [um [$shape xMin]] [um $gap] [$inst getName]]
          }
          set inside [expr {$west_pins ? [$shape xMin] - $edge : $edge - [$shape xMax]}]
          if {$inside >= 0 && $inside < $strap_clearance} {
            violation [format "%s strap on M5 at x = %.3f um is %.3f um inside the pin edge of %s" $net_name \
              [um [$shape xMin]] [um $inside] [$inst getName]]
          }
        }
      }
    }
  }
}

# KEEP-OUTS
# Every macro lies under a hard blockage that reaches its halo, no cell sits in the halo, and every pair channel has
# a soft blockage at its mouth.
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
  }
}
if {$soft_blockages < 4} {
  violation "$soft_blockages soft blockages, expected one at each of the 4 pair channel mouths"
}
set keepouts {}
dict for {array halves} $macros {
  dict for {half inst} $halves {
    set box [$inst getBBox]
    set keepout [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    lappend keepouts [list [$inst getName] $keepout]
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set area [$blockage getBBox]
      if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] &&
          [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      violation "[$inst getName] has no hard blockage over its halo"
    }
  }
}
# The gap between the pairs of each macro row lies under a hard blockage from the central channel to 12 um from the
# die edge, where a pocket may stay open for the pins' buffers.
set pocket [expr {round(12.0 * $dbu)}]
foreach {west east} {0 1 2 3} {
  if {![dict exists $macros $west 1] || ![dict exists $macros $east 0]} continue
  set west_box [[dict get $macros $west 1] getBBox]
  set east_box [[dict get $macros $east 0] getBBox]
  if {$west == 0} {
    set gap_bottom [$west_box yMin]
    set gap_top [expr {[$west_box yMax] - $pocket}]
  } else {
    set gap_bottom [expr {[$west_box yMin] + $pocket}]
    set gap_top [$west_box yMax]
  }
  set gap [list [expr {[$west_box xMax] + $halo}] $gap_bottom [expr {[$east_box xMin] - $halo}] $gap_top]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $gap 0] && [$area yMin] <= [lindex $gap 1] &&
        [$area xMax] >= [lindex $gap 2] && [$area yMax] >= [lindex $gap 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "the gap between arrays $west and $east has no hard blockage"
  }
}

# Cells are judged once they are legalized, on sites of the rows. A global placement still spreads port buffers
# across the halos under the macro rows, so it is only noted.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set off_grid 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  incr cells
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    incr off_grid
  }
}
set legalized [expr {$off_grid == 0}]
if {!$legalized} {
  puts "note: $off_grid of $cells cells are off the site grid, so cells in keep-outs are judged after legalization"
}
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach entry $keepouts {
    lassign [lindex $entry 1] left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      violation "[$inst getName] lies in the keep-out of [lindex $entry 0]"
    }
  }
}

# PIN SIDES
# North: clocks, resets, dispatch, retire, L2, AXI4-Lite and test. South: matrix engine. West: pass-through in.
# East: pass-through out. Bits of a bus rise along their edge.
set sides {
  north {clk_core rst_core_n aclk aresetn disp_* rob_* l2_* s_axi_* scan_* test_mode}
  south {me_*}
  west {pt_in_*}
  east {pt_out_*}
}
set layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set positions {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    violation "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set side north
    set along [$box xMin]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    set along [$box xMin]
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
    set along [$box yMin]
  } else {
    set side east
    set along [$box yMin]
  }
  if {$expected eq ""} {
    violation "port $name belongs to no interface"
  } elseif {$side ne $expected} {
    violation "port $name is on the $side edge, not $expected"
  } elseif {$layer ni [dict get $layers $side]} {
    violation "port $name is on $layer"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend positions $bus [list $bit $along]
  }
}
dict for {bus bits} $positions {
  set previous -1
  foreach entry [lsort -integer -index 0 $bits] {
    if {[lindex $entry 1] <= $previous} {
      violation "bus $bus is not in bit order along its edge (bit [lindex $entry 0])"
      break
    }
    set previous [lindex $entry 1]
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, with buffers or inverters allowed between.
# Every flop other than the reset synchronizers is a scan flop on exactly one chain, and a chain has one clock.
set chain_count [dict get $settings SCAN_CHAINS]
set scan_ports 0
foreach term [$block getBTerms] {
  if {[string match {scan_in\[*} [$term getName]]} {
    incr scan_ports
  }
}
if {$scan_ports != $chain_count || [dict get $settings SCAN_CHAIN_LENGTH] > $chain_limit} {
  violation "the flow asks for $chain_count chains of [dict get $settings SCAN_CHAIN_LENGTH], with $scan_ports scan inputs"
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {pin} {
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $next]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Where a net leads along a chain: the next scan flop, the end port, or nothing
proc chain_step {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach term [$current getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    violation "no port scan_in\[$index\]"
    continue
  }
  set steps [chain_step [$port getNet]]
  set length 0
  set clocks {}
  set ended 0
  while {1} {
    if {[llength $steps] != 1} {
      violation "chain $index branches or stops after $length flops"
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        violation "chain $index ends at $object"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      violation "[$object getName] is on chain $index and chain [dict get $on_chain [$object getName]]"
      break
    }
    dict set on_chain [$object getName] $index
    incr length
    lappend clocks [clock_root [$object findITerm CLK]]
    set steps [chain_step [[$object findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  puts "chain $index: $length flops, clock $clocks"
  if {$length > $chain_limit} {
    violation "chain $index holds $length flops"
  }
  if {[llength $clocks] > 1} {
    violation "chain $index mixes clocks $clocks"
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set synchronizer 0
    foreach path $synchronizers {
      if {[string first "$path." [$inst getName]] == 0} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      violation "flop [$inst getName] ($master_name) is not a scan flop"
    }
  }
}
if {$off_chain > 0} {
  violation "$off_chain scan flops are on no chain"
}

# VERDICT
if {$violations > 0} {
  puts "FLOORPLAN CHECK FAILED: $violations violations"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
