# Usage: ODB=FILE.odb CORNER=SS|TT|FF VIEWS=FOLDER openroad -exit -no_init scripts/view_reference.tcl
# Writes VIEWS/work/block_pins.txt, VIEWS/work/block_ports_CORNER.txt and VIEWS/work/block_slews_CORNER.txt for
# scripts/check_views.tcl, timed with VIEWS/kewanee_trf_CORNER.spef. PLACEMENT_PARASITICS=1 estimates parasitics from
# placement where there is no SPEF.

foreach name {ODB CORNER VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL: cannot read $::env(ODB)"
  exit 1
}
set corner $::env(CORNER)
set folder $::env(VIEWS)/work
file mkdir $folder
suppress_message STA 1212

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS AND OUTLINE
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set lines {}
set die [$block getDieArea]
lappend lines "outline [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend lines "pin [$term getName] [$term getIoType] [[$box getTechLayer] getName] [um [$box xMin]]\
        [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend lines "metal $net_name M9 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
set channel [open $folder/block_pins.txt w]
puts $channel [join $lines "\n"]
close $channel

# PORT TIMING OF THE BLOCK
source [file join [file dirname [info script]] corner_liberty.tcl]
source [file join [file dirname [info script]] view_ports.tcl]
read_corner_liberty $corner
constrain_view_ports
set spef_path $::env(VIEWS)/kewanee_trf_$corner.spef
if {[file readable $spef_path]} {
  read_spef $spef_path
} elseif {[info exists ::env(PLACEMENT_PARASITICS)] && $::env(PLACEMENT_PARASITICS) eq "1"} {
  puts "note: no $spef_path, so parasitics are estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "FAIL: cannot read $spef_path"
  exit 1
}
write_port_slacks $folder/block_ports_$corner.txt
write_output_slews $folder/block_slews_$corner.txt
puts "view_reference: $corner, [llength $lines] pin and metal lines, port slacks in $folder/block_ports_$corner.txt,\
  output slews in $folder/block_slews_$corner.txt"
