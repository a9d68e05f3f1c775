# Deliberate bad input for scripts/check_views.tcl. Usage: tclsh tests/cases/views_hold_late.tcl VIEWS CORNER DAMAGED
# Copies the views of one corner into DAMAGED, with the hold view's arcs to s_axi_awready put back to the latest
# arrival, as write_timing_model writes them. The check on DAMAGED must report that port's hold slack.
lassign $argv views corner damaged
set design kewanee_trf
file mkdir $damaged/work
foreach path [list $design.lef ${design}_$corner.lib work/block_pins.txt work/block_ports_$corner.txt \
    work/block_slews_$corner.txt] {
  file copy -force $views/$path $damaged/$path
}

proc port_lines {path port} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [lsearch -regexp $lines [format {^\s*pin\("%s"\) \{$} $port]]
  if {$first < 0} {
    puts "FAIL: no pin $port in $path"
    exit 1
  }
  regexp {^\s*} [lindex $lines $first] indent
  set last [lsearch -exact -start $first $lines "$indent\}"]
  if {$last < 0} {
    puts "FAIL: pin $port in $path is not closed"
    exit 1
  }
  return [list $lines $first $last]
}
lassign [port_lines $views/${design}_$corner.lib s_axi_awready] model first last
set late [lrange $model $first $last]
lassign [port_lines $views/${design}_${corner}_min.lib s_axi_awready] hold first last
if {$late eq [lrange $hold $first $last]} {
  puts "FAIL: the hold view of s_axi_awready already holds the latest arrival"
  exit 1
}
set channel [open $damaged/${design}_${corner}_min.lib w]
puts -nonewline $channel [join [lreplace $hold $first $last {*}$late] "\n"]
close $channel
puts "views_hold_late: $damaged holds the $corner views with the late arcs of s_axi_awready in its hold view"
