# Usage: ODB=FILE.odb CORNER=SS|TT|FF SDC=VIEW.sdc OUT=FOLDER openroad -exit -no_init scripts/write_timing_views.tcl
# Writes OUT/kewanee_trf_CORNER.spef, OUT/kewanee_trf_CORNER.lib for setup (read_liberty -max) and the hold view
# OUT/kewanee_trf_CORNER_min.lib (read_liberty -min). PLACEMENT_PARASITICS=1 lets an unrouted database through, with
# parasitics estimated from placement and no SPEF.

foreach name {ODB CORNER SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {ODB SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL: cannot read $::env($name)"
    exit 1
  }
}
set corner $::env(CORNER)
set design kewanee_trf
set spef_path $::env(OUT)/${design}_$corner.spef
set liberty_path $::env(OUT)/${design}_$corner.lib
set hold_path $::env(OUT)/${design}_${corner}_min.lib
file delete -force $spef_path $liberty_path $hold_path

# ONE CORNER ALONE
# With several corners loaded, the fast model got the slow clock-to-output, so every session holds one corner.
suppress_message STA 1212
read_db $::env(ODB)
source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $corner

# CONSTRAINTS
# The constraints come before the parasitics, since OpenSTA times a load set after them wrongly until they are read
# again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Output loads of the constraints
set port_loads {}
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  if {[sta::port_ext_wire_cap $port max] != 0 || [sta::port_ext_wire_cap $port min] != 0
      || [sta::port_ext_pin_cap $port min] != $load} {
    puts "FAIL: [get_full_name $port] has a wire load or a min load of its own, which the writer does not put back"
    exit 1
  }
  dict lappend port_loads [format %.4f [expr {1e15 * $load}]] $port
}

# PARASITICS
# The model writer sets the port loads aside, but the placement estimate folds each output's load into its net, where
# the writer cannot see it, and the output tables would count it twice. The loads are cleared before the parasitics
# and put back for the measurement after the model.
set_load 0 [all_outputs]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_path
  read_spef $spef_path
} elseif {[info exists ::env(PLACEMENT_PARASITICS)] && $::env(PLACEMENT_PARASITICS) eq "1"} {
  puts "note: $::env(ODB) is not routed, so parasitics are estimated from placement and no SPEF is written"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "FAIL: $::env(ODB) has no routed signal net"
  exit 1
}

# INSERTION DELAY
# The mean arrival at each clock's registers, which the model carries in its arcs
foreach clock {clk_core aclk} {
  puts [format "insertion %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# TIMING MODEL
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $liberty_path
if {![file exists $liberty_path] || [file size $liberty_path] == 0} {
  puts "FAIL: no timing model written to $liberty_path"
  exit 1
}
set channel [open $liberty_path]
set model [read $channel]
close $channel
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $model] || ![regexp {\n\s*capacitive_load_unit\s*\(1,\s*fF\);} $model]} {
  puts "FAIL: $liberty_path is not in ps and fF"
  exit 1
}

# OUTPUT ARRIVALS AND SLEWS
# write_timing_model builds every arc to an output from the latest arrival alone, also for hold, and adds the port
# load at the last cell as a lumped load, without what the load adds on the wire from that cell to the pin. Its
# transition tables are likewise the last cell's own slew, not the slew at the pin after the wire. The model therefore
# takes the block's late arrival and largest slew at each output, per related pin and output edge, and the hold view
# the early arrival and smallest slew, each without a port load and at the constraints' load. All are measured as the
# writer measures: no derate, clock-to-output arcs from the registers alone, input-to-output arcs from that input
# alone.
unset_timing_derate
set edge_times {}
foreach clock [all_clocks] {
  dict set edge_times [get_name $clock] [lmap time [$clock waveform] { expr {1e12 * $time} }]
}

# Arrivals in ps after their clock edge at a port, keyed {clock clock_edge output_edge min|max}, from the last
# filtered search or the plain ones
proc port_arrivals {name filtered} {
  global edge_times
  set found {}
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $name]] vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "* Filter *" $tag] != $filtered} continue
        if {[regexp {^\S+ \S+ \S+ unclocked } $tag]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } $tag -> clock mark] || ![dict exists $edge_times $clock]} {
          puts "FAIL: unread tag at $name: $tag"
          exit 1
        }
        set key [list $clock [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $edge $side]
        set time [expr {1e12 * [$path arrival] - [lindex [dict get $edge_times $clock] [expr {$mark eq "^" ? 0 : 1}]]}]
        if {[dict exists $found $key]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key]]
        }
        dict set found $key $time
      }
      $paths finish
    }
  }
  return $found
}

# Arcs to outputs
set arcs {}
set pin ""
set direction ""
foreach line [split $model "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  if {$direction eq "output" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    dict lappend arcs $related $pin
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [get_property $clock sources]] [get_name $clock]
}

# Input to output, {late early} keyed {output input combinational output_edge}
# The tags at an output do not tell the inputs apart, so each input with an arc gets a filtered search of its own.
# Each search drops the last one's filtered arrivals, and its start arrivals carry the input's own delays, which are
# taken off again.
proc input_arrivals {} {
  global arcs clock_ports
  set found {}
  foreach input [dict keys $arcs] {
    if {[dict exists $clock_ports $input]} continue
    find_timing_paths -from [get_ports $input] -path_delay min_max -unconstrained -group_path_count 1 \
      -endpoint_path_count 1
    set start [port_arrivals $input 1]
    if {[dict size $start] == 0} {
      puts "FAIL: no arrival at $input in its own search"
      exit 1
    }
    set start_late [tcl::mathfunc::max {*}[dict values [dict filter $start key "* max"]]]
    set start_early [tcl::mathfunc::min {*}[dict values [dict filter $start key "* min"]]]
    foreach output [dict get $arcs $input] {
      set end [port_arrivals $output 1]
      foreach edge {rise fall} {
        set late [dict values [dict filter $end key "* $edge max"]]
        set early [dict values [dict filter $end key "* $edge min"]]
        if {[llength $late] == 0 || [llength $early] == 0} continue
        dict set found [list $output $input combinational $edge] [list \
          [expr {[tcl::mathfunc::max {*}$late] - $start_late}] [expr {[tcl::mathfunc::min {*}$early] - $start_early}]]
      }
    }
  }
  return $found
}

# Clock to output, {late early} keyed {output clock_port clock_edge output_edge}, with the inputs cut
proc clock_arrivals {} {
  global arcs clock_ports
  set found {}
  sta::worst_slack_cmd max
  dict for {port clock} $clock_ports {
    if {![dict exists $arcs $port]} continue
    foreach output [lsort -unique [dict get $arcs $port]] {
      set end [port_arrivals $output 0]
      dict for {key late} [dict filter $end key "$clock * * max"] {
        lassign $key clock type edge
        set early [list $clock $type $edge min]
        if {![dict exists $end $early]} continue
        dict set found [list $output $port $type $edge] [list $late [dict get $end $early]]
      }
    }
  }
  return $found
}

# Slew at the pin in ps, {largest smallest} keyed {output output_edge}
proc output_slews {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slews [lmap side {max min} { get_property $port slew_${side}_$edge }]
      foreach slew $slews {
        if {![string is double -strict $slew] || abs($slew) >= 1e9} {
          puts "FAIL: no $edge slew at $name"
          exit 1
        }
      }
      dict set found [list $name $edge] $slews
    }
  }
  return $found
}

# Without port loads
# The writer sets the input delays aside. Here a false path from every input cuts them for the clock-to-output
# arrivals instead, since input delays with a reference pin cannot be unset.
set unloaded [input_arrivals]
set_false_path -from [all_inputs -no_clocks]
set unloaded [dict merge $unloaded [clock_arrivals]]
set unloaded_slews [output_slews]

# At the constraints' loads
# A load set after the parasitics is timed without them until they are read again, so the SPEF is read, or the
# estimate made, a second time. The inputs' own searches need the false path taken off again.
dict for {load ports} $port_loads {
  set_load $load $ports
}
if {$routed} {
  read_spef $spef_path
} else {
  estimate_parasitics -placement
}
set loaded [clock_arrivals]
set loaded_slews [output_slews]
unset_path_exceptions -from [all_inputs -no_clocks]
set loaded [dict merge $loaded [input_arrivals]]

# DELAY AND TRANSITION TABLES
# Each table to an output is read at the pin's own capacitance, where write_timing_model puts the block's arrival
# without a port load, and at that capacitance plus the port load, as the level above reads it. It is moved by the
# block's arrival or slew less the table's at both, in between in proportion to the load: the late arrivals and
# largest slews in the model, the early arrivals and smallest slews in the hold view.
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  if {$last < 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set output_loads {}
dict for {load ports} $port_loads {
  foreach port $ports {
    dict set output_loads [get_full_name $port] $load
  }
}

# Per table {index capacitance port_load unloaded_late loaded_late unloaded_early loaded_early}, each move in ps,
# keyed {output related_pin timing_type table}
set moves {}
set pin ""
set direction ""
set table ""
foreach line [split $model "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type combinational
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
    set index {}
  }
  if {$direction ne "output" || $table ni {cell_rise cell_fall rise_transition fall_transition}} continue
  regexp {^\s*index_1\("([^"]+)"\);} $line -> index
  if {![regexp {^\s*values\("([^"]+)"\);$} $line -> values]} continue
  set edge [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
  if {[string match cell_* $table]} {
    set quantity arrival
    set key [list $pin $related $type $edge]
    set measured [list $unloaded $loaded]
  } else {
    set quantity slew
    set key [list $pin $edge]
    set measured [list $unloaded_slews $loaded_slews]
  }
  if {![dict exists [lindex $measured 0] $key] || ![dict exists [lindex $measured 1] $key]
      || ![dict exists $output_loads $pin] || $capacitance eq ""} {
    puts "FAIL: no $quantity or no load for the $type $table arc from $related to $pin"
    exit 1
  }

  # Only arrivals are held to their order. The timer's smallest slew at an output can lie up to about 1 ps above its
  # largest (484 rising outputs at SS on r42n, by up to 0.96 ps).
  foreach values_at_load $measured {
    lassign [dict get $values_at_load $key] late early
    if {$quantity eq "arrival" && $early > $late + 0.01} {
      puts [format "FAIL: early arrival %.2f ps after the late one on the %s %s arc from %s to %s" \
        [expr {$early - $late}] $type $table $related $pin]
      exit 1
    }
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split $values ,]
  set port_load [dict get $output_loads $pin]
  set entry [list $index $capacitance $port_load]
  foreach side {0 1} {
    foreach values_at_load $measured load [list $capacitance [expr {$capacitance + $port_load}]] {
      lappend entry [expr {[lindex [dict get $values_at_load $key] $side] - [table_value $index $values $load]}]
    }
  }
  dict set moves [list $pin $related $type $table] $entry
  set table ""
}

# Move at one load, in proportion between the unloaded and the loaded measurement
proc table_move {entry side load} {
  lassign $entry index capacitance port_load
  lassign [lrange $entry [expr {3 + 2 * $side}] end] unloaded loaded
  if {$port_load == 0 || [llength $index] == 0} {
    return $loaded
  }
  return [expr {$unloaded + ($loaded - $unloaded) * ($load - $capacitance) / $port_load}]
}

# Smallest and largest move of the tables named, without a port load or at the constraints' load
proc report_moves {moves tables side loaded} {
  set low {}
  set high {}
  dict for {key entry} [dict filter $moves key "* * * $tables"] {
    set move [lindex $entry [expr {3 + 2 * $side + $loaded}]]
    set where "[lindex $key 0] from [lindex $key 1]"
    if {$low eq "" || $move < [lindex $low 0]} {
      set low [list $move $where]
    }
    if {$high eq "" || $move > [lindex $high 0]} {
      set high [list $move $where]
    }
  }
  return [format "%+.2f ps (%s) to %+.2f ps (%s)" {*}$low {*}$high]
}

# Model and hold view
foreach path [list $liberty_path $hold_path] side {0 1} {
  set lines {}
  set pin ""
  set direction ""
  set table ""
  set moved 0
  foreach line [split $model "\n"] {
    if {$side == 1} {
      regsub {^library \((\S+)\)} $line "library (\\1_min)" line
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
      set type combinational
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(\S*\) \{} $line -> table
    if {$direction eq "output" && $table in {cell_rise cell_fall rise_transition fall_transition}
        && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set entry [dict get $moves [list $pin $related $type $table]]
      lassign $entry index capacitance
      set values [split $values ,]
      if {[llength $index] == 0} {
        set index [lrepeat [llength $values] 0]
      }

      # Below the pin's own capacitance, which no load at the level above reaches, a slew keeps its unloaded move.
      # Carried on down, the wire's steep slope gives the first loads of a long output wire negative slews.
      set transition [string match *_transition $table]
      set values [lmap value $values load $index {
        if {$transition && $load < $capacitance} {
          set load $capacitance
        }
        expr {$value + [table_move $entry $side $load]}
      }]
      if {$transition && [tcl::mathfunc::min {*}$values] <= 0} {
        puts "FAIL: $table from $related to $pin falls to [format %.2f [tcl::mathfunc::min {*}$values]] ps in $path"
        exit 1
      }
      set line $head[join [lmap value $values { format %.5f $value }] ,]$tail
      set table ""
      incr moved
    }
    lappend lines $line
  }
  if {$moved != [dict size $moves]} {
    puts "FAIL: $moved of [dict size $moves] delay and transition tables moved in $path"
    exit 1
  }
  set channel [open $path w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}
foreach name {"timing model" "hold view"} side {0 1} {
  foreach kind {delay transition} tables {cell_* *_transition} {
    puts "$name $corner: [dict size [dict filter $moves key "* * * $tables"]] $kind tables to outputs moved by\
      [report_moves $moves $tables $side 0] without a port load, by [report_moves $moves $tables $side 1] at the\
      constraints' load"
  }
}
puts "write_timing_views: $corner, [expr {$routed ? "extracted" : "placement"}] parasitics, $liberty_path, $hold_path"
