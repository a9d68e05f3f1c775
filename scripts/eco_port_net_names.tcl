# Usage: ODB=in.odb OUT=out.odb [VERILOG=out.v] openroad -exit -no_init scripts/eco_port_net_names.tcl
# Renames every internal net that carries the name of a port it is not connected to. The scan restitch after the
# tree moved each scan_out port to a new net and left the old net, with its functional loads, under the port's
# name, and a netlist written from the database then joined both nets at the port (run r19).
foreach variable {ODB OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  set index 0
  while {[$block findNet "${name}_internal_$index"] ne "NULL"} {
    incr index
  }
  regsub -all {[][]} "${name}_internal_$index" {_} new_name
  $net rename $new_name
  puts "renamed net $name to $new_name"
  incr renamed
}

set left 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "FAIL: net [$net getName] still carries the name of a port it does not drive"
    incr left
  }
}
if {$left > 0} {
  exit 1
}
puts "eco_port_net_names: $renamed nets renamed"
write_db $::env(OUT)

# The netlist leaves out cells without signal pins (taps, fillers, decaps), as the flow's own final netlist does.
if {[info exists ::env(VERILOG)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $::env(VERILOG) -remove_cells $physical
}
