# Usage: ODB=FILE.odb OUT=FILE.def openroad -exit -no_init scripts/write_def.tcl

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL: cannot read $::env(ODB)"
  exit 1
}

read_db $::env(ODB)
write_def $::env(OUT)
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  puts "FAIL: no DEF written to $::env(OUT)"
  exit 1
}
puts "wrote $::env(OUT)"
