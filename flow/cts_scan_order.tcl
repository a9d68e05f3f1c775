# SCAN ORDER BY CLOCK ARRIVAL
# The chains are stitched by location before the tree exists. Neighbours on a chain then often hang on different
# clock gates, whose arrivals differ by up to 200 ps, and their scan paths miss hold. Each chain keeps its flops but
# is stitched again: its flops are grouped by the clock net at their clock pin, the groups run from the latest
# arrival to the earliest, and inside a group from south to north. Every scan path then ends at a flop clocked no
# later than the one that launches it, apart from the few ps within one leaf net.
set block [ord::get_db_block]

# Clock arrival and leaf net of every scan flop
set arrival_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_pin [sta::sta_to_db_pin $pin]
  set inst [$clock_pin getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late > 1e20} {
    utl::error FLW 940 "No clock arrival at [$inst getName]."
  }
  dict set arrival_of [$inst getName] [list $late [[$clock_pin getNet] getName]]
}

# The next flop of a chain: its SI is on the net, or behind buffers that repair put on the net
proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach pin [$current getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          return [$pin getInst]
        }
      }
      foreach pin [$current getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next_nets $output
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Mean clock arrival of the scan flops of each clock
set clock_mean [dict create]
foreach clock {clk_core aclk} {
  set values {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[dict exists $arrival_of $name]} {
      lappend values [lindex [dict get $arrival_of $name] 0]
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 945 "No scan flop of $clock has a clock arrival."
  }
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set old_report [open $::env(REPORTS_DIR)/scan_chains.txt]
set chains [lsearch -all -inline -not [split [read $old_report] "\n"] {}]
close $old_report
set new_report [open $::env(REPORTS_DIR)/scan_chains_ordered.txt w]
set moved 0
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach line $chains {
  lassign $line word index clock count
  set head [$block findNet "scan_in_buffered_$index"]
  if {$head eq "NULL"} {
    utl::error FLW 941 "Chain $index has no buffered scan input net."
  }

  # Walk the chain as stitched
  set flops {}
  set net $head
  while {[set flop [chain_successor $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] != $count} {
    utl::error FLW 942 "Chain $index has [llength $flops] flops, the stitch made $count."
  }

  # The scan output port gets a buffer of its own on the new last flop's output. A buffer on the old tail may also
  # drive functional loads, since repair buffers a net for all its loads together, so no old buffer is moved: the
  # first pass moved the buffer ahead of scan_out and took three l2_st_data outputs and four other bits with it
  # (run r17, found by sign-off's equivalence check and the bench on the final netlist). Buffers left with no load
  # are removed below.
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 943 "Chain $index has no port scan_out\[$index\]."
  }

  # New order
  set groups [dict create]
  foreach flop $flops {
    lassign [dict get $arrival_of [$flop getName]] late leaf
    dict lappend groups $leaf [list $late [[$flop getBBox] yMin] [[$flop getBBox] xMin] $flop]
  }
  set ranked {}
  dict for {leaf members} $groups {
    set latest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 0 }]]
    lappend ranked [list $latest [lsort -real -index 1 [lsort -real -index 2 $members]]]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 3]
    }
  }

  # The head's SI is on the path of the port scan_in, so sign-off counts the head among the port registers, whose
  # clock must arrive within 50 ps of the mean at every corner even in the func mode. Led by the latest group, every
  # chain began on one of the latest flops of the block: the eight port registers over 50 ps at SS in run r39 were
  # all chain heads, u_array3.read_data[259] 65.2 ps after the mean. The flop nearest its clock's mean arrival leads
  # instead, and the rest keep their order. Its hop to the latest group captures later than it launches, one hop a
  # chain, which the tree stage's hold repair mends.
  set nearest ""
  set nearest_distance 1e30
  foreach flop $order {
    set distance [expr {abs([lindex [dict get $arrival_of [$flop getName]] 0] - [dict get $clock_mean $clock])}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set order [linsert [lsearch -all -inline -not -exact $order $nearest] 0 $nearest]

  # Stitch again
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$port_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$port_box yMin]))}]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  set old_net [$port getNet]
  $port disconnect
  $port connect $port_net

  # The old net keeps its functional loads, and under the port's name a netlist written from the database joins it
  # to the port (five scan_out ports with two drivers in run r19)
  if {$old_net ne "NULL" && [$old_net getName] eq [$port getName]} {
    $old_net rename scan_out_tail_net_$index
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved [llength $order]
  puts $new_report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $new_report

# Buffers that drove only scan inputs are left without loads, and so may the buffers ahead of them
set removed 0
set idle 1
while {$idle > 0} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr idle
    }
  }
  incr removed $idle
}
global_connect
utl::info FLW 944 "Stitched [llength $chains] chains again by clock arrival, $moved flops; removed $removed idle buffers."
