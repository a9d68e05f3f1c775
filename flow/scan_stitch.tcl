set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)

# FLOPS BY CLOCK
set flops_of [dict create]
set assigned 0
foreach clock {clk_core aclk} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set flops_of $clock $flops
  incr assigned [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$assigned != $scan_flops} {
  utl::error FLW 930 "[expr {$scan_flops - $assigned}] scan flops have no clock or two clocks."
}

set axi_chains [expr {([llength [dict get $flops_of aclk]] + $chain_limit - 1) / $chain_limit}]
set core_chains [expr {$chain_count - $axi_chains}]
dict set chains_of clk_core $core_chains
dict set chains_of aclk $axi_chains

# The x or y of an instance centre
proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER
# Each clock gets chains of its own, so no chain changes clock. The flops of a clock are cut into vertical strips of
# equal count from west to east, clk_core chains first. A chain runs down one half of its strip and up the other, so
# it starts and ends near the scan ports on the north edge.
set chains {}
foreach clock {clk_core aclk} {
  set count [dict get $chains_of $clock]
  if {$count == 0} continue
  set flops [lsort -command {apply {{a b} { expr {[centre $a x] - [centre $b x]} }}} [dict get $flops_of $clock]]
  set total [llength $flops]
  if {($total + $count - 1) / $count > $chain_limit} {
    utl::warn FLW 931 "$total $clock flops do not fit $count chains of $chain_limit. The chains are stitched longer."
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set down [lsort -command {apply {{a b} { expr {[centre $b y] - [centre $a y]} }}} [lrange $members 0 [expr {$middle - 1}]]]
    set up [lsort -command {apply {{a b} { expr {[centre $a y] - [centre $b y]} }}} [lrange $members $middle end]]
    lappend chains [list $clock [concat $down $up]]
  }
}

# STITCH
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops

  # Input port, through a buffer placed at the pin
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  set previous $buffered

  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Output port: its port buffer takes the last QN in place of the tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver "NULL"
  foreach pin [[$port getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
  }

  # A tie cell left without loads goes
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach pin [$tie_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend ties [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr index
}
close $report
utl::info FLW 932 "Stitched $index scan chains, [dict get $chains_of clk_core] on clk_core and $axi_chains on aclk."

# SUPPLY PINS
# Placement adds port and repair buffers without joining their supply pins, which the flow otherwise does only in
# its final report. Join them here, so the placed database is complete for the checks that read it.
global_connect
