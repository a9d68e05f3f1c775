# Deliberate bad input for scripts/check_views.tcl. Usage: tclsh tests/cases/views_slew_fast.tcl VIEWS CORNER DAMAGED
# Copies the views of one corner into DAMAGED, with the model's rise_transition tables of me_opa_data[13] halved.
# That is about the last buffer's own slew, which write_timing_model gave there before the tables were moved to the
# pin. The check on DAMAGED must report the output's rising slew.
lassign $argv views corner damaged
set design kewanee_trf
set port {me_opa_data[13]}
file mkdir $damaged/work
foreach path [list $design.lef ${design}_${corner}_min.lib work/block_pins.txt work/block_ports_$corner.txt \
    work/block_slews_$corner.txt] {
  file copy -force $views/$path $damaged/$path
}

set channel [open $views/${design}_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set first [lsearch -exact $lines "    pin(\"$port\") \{"]
set last [lsearch -exact -start $first $lines "    \}"]
if {$first < 0 || $last < 0} {
  puts "FAIL: no pin $port in $views/${design}_$corner.lib"
  exit 1
}

set table ""
set halved 0
for {set i $first} {$i < $last} {incr i} {
  set line [lindex $lines $i]
  regexp {^\s*(\w+)\(\S*\) \{} $line -> table
  if {$table eq "rise_transition" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] { format %.5f [expr {$value / 2.0}] }]
    lset lines $i $head[join $values ,]$tail
    set table ""
    incr halved
  }
}
if {$halved == 0} {
  puts "FAIL: no rise_transition table of $port in $views/${design}_$corner.lib"
  exit 1
}
set channel [open $damaged/${design}_$corner.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views_slew_fast: $damaged holds the $corner views with $halved rise_transition table(s) of $port halved"
