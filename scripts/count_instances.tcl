# Placed instances as the size target counts them: standard cells other than taps and fillers, plus the macros.
if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL: no placed database (PLACED_ODB)"
  exit 1
}
read_db $::env(PLACED_ODB)

set cells 0
set macros 0
set taps 0
set fillers 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fillers
  } else {
    incr cells
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      incr buffers
    }
  }
}
if {$macros + $cells == 0} {
  puts "FAIL: the database holds no instances"
  exit 1
}
puts "placed_instances [expr {$cells + $macros}]"
puts "standard_cells $cells"
puts "macros $macros"
puts "buffers $buffers"
puts "taps $taps"
puts "fillers $fillers"
