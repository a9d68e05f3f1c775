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

# PARASITICS
# The model writer sets the port loads aside, but the placement estimate folds each output's load into its net, where
# the writer cannot see it, and the output tables would count it twice. The loads are cleared before the parasitics,
# which also keeps the hold view's measurement below at the writer's conditions.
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

# HOLD VIEW
# write_timing_model builds every arc to an output from the latest arrival alone, also for hold. The hold view is the
# same model with the delay tables of each such arc moved down by the block's late less early arrival at the output,
# per related pin and output edge. Both are measured here as the writer measured the late one: no derate, no port
# load, clock-to-output arcs from the registers alone, input-to-output arcs from that input alone.
set channel [open $liberty_path]
set model [read $channel]
close $channel
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $model]} {
  puts "FAIL: $liberty_path is not in ps"
  exit 1
}
unset_timing_derate

# Arrivals in seconds at a port, keyed {clock clock_edge output_edge min|max}, from the last filtered search or the
# plain ones
proc port_arrivals {name filtered} {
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
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } $tag -> clock mark]} {
          puts "FAIL: unread tag at $name: $tag"
          exit 1
        }
        set key [list $clock [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $edge $side]
        set time [$path arrival]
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

# Input to output
# The tags at an output do not tell the inputs apart, so each input with an arc gets a filtered search of its own.
# Each search drops the last one's filtered arrivals, and its start arrivals carry the input's own delays, which are
# taken off again.
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [get_property $clock sources]] [get_name $clock]
}
set shifts {}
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
      dict set shifts [list $output $input combinational $edge] [expr {1e12 * (([tcl::mathfunc::max {*}$late] - \
        $start_late) - ([tcl::mathfunc::min {*}$early] - $start_early))}]
    }
  }
}

# Clock to output
# The writer sets the input delays aside. Here a false path from every input cuts them instead, since input delays
# with a reference pin cannot be unset.
set_false_path -from [all_inputs -no_clocks]
sta::worst_slack_cmd max
dict for {port clock} $clock_ports {
  if {![dict exists $arcs $port]} continue
  foreach output [lsort -unique [dict get $arcs $port]] {
    set end [port_arrivals $output 0]
    dict for {key late} [dict filter $end key "$clock * * max"] {
      lassign $key clock type edge
      set early [list $clock $type $edge min]
      if {![dict exists $end $early]} continue
      dict set shifts [list $output $port $type $edge] [expr {1e12 * ($late - [dict get $end $early])}]
    }
  }
}

# Delay tables
set lines {}
set pin ""
set direction ""
set table ""
set tables 0
set moved 0
set largest {0.0 none}
foreach line [split $model "\n"] {
  regsub {^library \((\S+)\)} $line "library (\\1_min)" line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type combinational
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(\w+)\(\S*\) \{} $line -> table
  if {$direction eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set key [list $pin $related $type $edge]
    if {![dict exists $shifts $key]} {
      puts "FAIL: no early arrival measured for the $type $edge arc from $related to $pin"
      exit 1
    }
    set shift [dict get $shifts $key]
    if {$shift < -0.01} {
      puts [format "FAIL: early arrival %.2f ps after the late one on the %s %s arc from %s to %s" [expr {-$shift}] \
        $type $edge $related $pin]
      exit 1
    }
    incr tables
    if {$shift > [lindex $largest 0]} {
      set largest [list $shift "$pin from $related"]
    }
  }
  if {$direction eq "output" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $shift}] }] ,]$tail
    set table ""
    incr moved
  }
  lappend lines $line
}
if {$moved != $tables} {
  puts "FAIL: $moved of $tables delay tables moved in the hold view"
  exit 1
}
set channel [open $hold_path w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts [format "hold view %s: %d delay tables to outputs moved down by up to %.2f ps (%s)" $corner $moved \
  {*}$largest]
puts "write_timing_views: $corner, [expr {$routed ? "extracted" : "placement"}] parasitics, $liberty_path, $hold_path"
