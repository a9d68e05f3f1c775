# AXI4-Lite ports and aresetn are on aclk, every other port on clk_core
proc view_port_clock {name} {
  return [expr {[string match s_axi_* $name] || $name eq "aresetn" ? "aclk" : "clk_core"}]
}

# The block and its timing model get the same plain constraints: each clock at its functional period on its own
# port, every other port at zero external delay against its own clock, 10 fF on every output, test_mode held low as
# in the functional mode, and no derate, uncertainty or driving cell.
proc constrain_view_ports {} {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  foreach port [all_inputs -no_clocks] {
    set_input_delay 0 -clock [view_port_clock [get_full_name $port]] $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock [view_port_clock [get_full_name $port]] $port
  }
  set_load 10 [all_outputs]
}

# One line a port: name, direction, worst setup slack and worst hold slack in ps, "none" where no path is timed. An
# input that drives nothing is reported by OpenSTA with a slack of zero, so it is counted as untimed.
proc write_port_slacks {path} {
  set channel [open $path w]
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set values {}
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      puts $channel "$name [get_property $port direction] none none"
      continue
    }
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.2f $slack] : "none"}]
    }
    puts $channel "$name [get_property $port direction] [join $values { }]"
  }
  close $channel
}

# One line an output: name, then its slew at the pin in ps, rising and falling, largest and then smallest, "none"
# where the timer has none
proc write_output_slews {path} {
  set channel [open $path w]
  set ports {}
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set slew [get_property [dict get $ports $name] $property]
      lappend values [expr {[string is double -strict $slew] && abs($slew) < 1e9 ? [format %.2f $slew] : "none"}]
    }
    puts $channel "$name [join $values { }]"
  }
  close $channel
}
