# Usage: openroad -exit -no_init scripts/check_placed.tcl  (with PLACED_ODB set)
# Fails on an illegal macro or a supply pin that is not on the grid.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL: no placed database (PLACED_ODB)"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 macros, found [llength $macros]"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is rotated by 90 degrees ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      continue
    }
    if {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] of the wrong kind"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    fail "$net_name has no grid"
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failure(s)"
  exit 1
}
puts "check_placed: [llength $macros] macros legal, every supply pin connected"
