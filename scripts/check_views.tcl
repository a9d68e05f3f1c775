# Usage: VIEWS=FOLDER CORNER=SS|TT|FF openroad -exit -no_init scripts/check_views.tcl
# Run scripts/view_reference.tcl on the database first. Setup slacks and the largest output slews are taken from the
# timing model read with -max, hold slacks and the smallest output slews from the hold view read with -min.
# TOLERANCE_PS (default 5) bounds the difference in a port's slack and SLEW_TOLERANCE_PS (default 5) that in an
# output's slew, and CHECK_DAMAGE names a Tcl file that is sourced once the views are loaded, such as the deliberate
# fault in tests/cases.

foreach name {VIEWS CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set folder $::env(VIEWS)/work
set design kewanee_trf
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
if {![string is double -strict $tolerance] || $tolerance < 0} {
  puts "FAIL: TOLERANCE_PS is '$tolerance'"
  exit 1
}

# An output's slew reaches the level above only through the first cell it drives. On ASAP7's RVT BUFx2, BUFx4 and
# INVx2 the delay grows by at most 0.41 ps for each ps of input slew at any corner, so 5 ps of slew stays within 2 ps
# of delay, inside the slack tolerance.
set slew_tolerance [expr {[info exists ::env(SLEW_TOLERANCE_PS)] ? $::env(SLEW_TOLERANCE_PS) : 5.0}]
if {![string is double -strict $slew_tolerance] || $slew_tolerance < 0} {
  puts "FAIL: SLEW_TOLERANCE_PS is '$slew_tolerance'"
  exit 1
}
set lef_path $::env(VIEWS)/$design.lef
set liberty_path $::env(VIEWS)/${design}_$corner.lib
set hold_path $::env(VIEWS)/${design}_${corner}_min.lib
foreach path [list $lef_path $liberty_path $hold_path $folder/block_pins.txt $folder/block_ports_$corner.txt \
    $folder/block_slews_$corner.txt] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# VIEWS
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef_path
read_liberty -max $liberty_path
read_liberty -min $hold_path
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: $lef_path holds no macro $design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach path [list $liberty_path $hold_path] suffix {"" _min} {
  set cell [get_lib_cells -quiet ${design}_[string tolower $corner]$suffix/$design]
  if {$cell eq ""} {
    puts "FAIL: $path holds no cell $design in library ${design}_[string tolower $corner]$suffix"
    exit 1
  }
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    lappend ports [list [get_name $port] [get_property $port direction]]
  }
  dict set view_ports $path [lsort $ports]
}
if {[dict get $view_ports $liberty_path] ne [dict get $view_ports $hold_path]} {
  puts "FAIL: $hold_path and $liberty_path differ in their pins"
  exit 1
}

# Wrapper with one port for each signal pin, buses whole
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend buses $name [list $bit [string tolower [$term getIoType]]]
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set direction [lindex $bits 0 1]
  if {[lindex $bits 0 0] eq ""} {
    lappend declarations "  $direction $name;"
  } else {
    set indices [lmap entry $bits { lindex $entry 0 }]
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  lappend connections ".$name\($name\)"
}
set wrapper_path $folder/wrapper_$corner.v
set channel [open $wrapper_path w]
puts $channel "module ${design}_views ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper_path
link_design ${design}_views

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "note: sourcing $::env(CHECK_DAMAGE) on the loaded views"
  source $::env(CHECK_DAMAGE)
}

# DATABASE SIDE
set block_pins {}
set metal {VDD {} VSS {}}
set channel [open $folder/block_pins.txt]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    outline { set outline [lrange $line 1 end] }
    pin { dict lappend block_pins [lindex $line 1] [lrange $line 2 end] }
    metal { dict lappend metal [lindex $line 1] [lrange $line 3 end] }
    "" {}
    default {
      puts "FAIL: unread line in block_pins.txt: $line"
      exit 1
    }
  }
}
close $channel
if {![info exists outline] || [dict size $block_pins] == 0} {
  puts "FAIL: block_pins.txt holds no outline or no pin"
  exit 1
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 - 1e-6 && $y0 >= $oy0 - 1e-6 && $x1 <= $ox1 + 1e-6 && $y1 <= $oy1 + 1e-6}]
}

proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# OUTLINE
lassign $outline die_left die_bottom die_right die_top
set size [list [um [$master getWidth]] [um [$master getHeight]]]
set expected [list [format %.3f [expr {$die_right - $die_left}]] [format %.3f [expr {$die_top - $die_bottom}]]]
if {$size ne $expected} {
  fail "LEF size [join $size { x }] um against the die's [join $expected { x }] um"
}
if {[$master getType] ne "BLOCK"} {
  fail "LEF class [$master getType], expected BLOCK"
}
puts "outline: LEF [join $size { x }] um, database [join $expected { x }] um"

# SIGNAL PINS
set lef_pins {}
set supply_shapes {VDD {} VSS {}}
set pin_shapes {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rectangle [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      lappend shapes [list [$term getIoType] $layer {*}$rectangle]
      dict lappend pin_shapes $layer $rectangle
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name $shapes
  } else {
    dict set lef_pins $name $shapes
  }
}
set matched 0
dict for {name shapes} $block_pins {
  if {![dict exists $lef_pins $name]} {
    fail "port $name has no LEF pin"
    continue
  }
  if {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
    fail "pin $name: LEF [lsort [dict get $lef_pins $name]], database [lsort $shapes]"
    continue
  }
  incr matched
}
dict for {name shapes} $lef_pins {
  if {![dict exists $block_pins $name]} {
    fail "LEF pin $name is no port of the database"
  }
}
puts "signal pins: $matched of [dict size $block_pins] ports equal in direction, layer and shape"

# SUPPLY PINS
# Every shape is M9 metal of its own net in the database, and every point at which sign-off feeds the rail from a
# bump lies on a pin shape of that rail.
set toml_path [file join [file dirname [info script]] .. signoff kewanee_trf.toml]
set channel [open $toml_path]
set toml [read $channel]
close $channel
foreach net_name {VDD VSS} {
  set shapes [dict get $supply_shapes $net_name]
  if {[llength $shapes] == 0} {
    fail "no $net_name pin"
    continue
  }
  foreach shape $shapes {
    lassign $shape direction layer
    set rectangle [lrange $shape 2 end]
    if {$layer ne "M9"} {
      fail "$net_name pin shape on $layer"
    }
    set covered 0
    foreach piece [dict get $metal $net_name] {
      if {[inside $rectangle $piece]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail "$net_name pin shape $rectangle is not on the database's $net_name metal"
    }
  }
  if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $toml -> entries]} {
    fail "no sources.$net_name in $toml_path"
    continue
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $entries]
  if {[llength $points] == 0} {
    fail "sources.$net_name holds no M9 point"
    continue
  }
  set fed {}
  set unfed 0
  foreach {entry x y} $points {
    set on_pin 0
    foreach shape $shapes {
      set rectangle [lrange $shape 2 end]
      if {[inside [list $x $y $x $y] $rectangle]} {
        set on_pin 1
        dict set fed $rectangle 1
      }
    }
    if {!$on_pin} {
      fail "sign-off feeds $net_name at ($x, $y) um, outside its LEF pin"
      incr unfed
    }
  }
  puts [format "supply pin %s: %d shapes on M9, %d of %d sign-off feed points on them, %d shapes without one" \
    $net_name [llength $shapes] [expr {[llength $points] / 3 - $unfed}] [expr {[llength $points] / 3}] \
    [expr {[llength $shapes] - [dict size $fed]}]]
}

# OBSTRUCTIONS
set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rectangle [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict lappend blocked $layer $rectangle
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set rectangles [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}]
  set area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set share [expr {100.0 * $area / $die_area}]

  # M1 to M8 cover the signal pins too, which the router reaches through them. M9 must leave the supply pins free.
  set clashes 0
  if {$layer_name eq "M9" && [dict exists $pin_shapes M9]} {
    foreach rectangle $rectangles {
      foreach shape [dict get $pin_shapes M9] {
        if {[overlap $rectangle $shape]} {
          incr clashes
        }
      }
    }
  }
  puts [format "obstruction %s: %d rectangles, %.2f%% of the outline%s" $layer_name [llength $rectangles] $share \
    [expr {$layer_name eq "M9" ? ", $clashes over a supply pin" : ""}]]
  if {$clashes > 0} {
    fail "$clashes obstructions on M9 cover a supply pin"
  }

  # M9 is open over the landing areas, 18 of them at 400 um2.
  set least [expr {$layer_name eq "M9" ? 85.0 : 99.9}]
  if {$share < $least} {
    fail [format "%s is obstructed over %.2f%% of the outline, less than %.1f%%" $layer_name $share $least]
  }
}

# PORT TIMING
source [file join [file dirname [info script]] view_ports.tcl]
constrain_view_ports
write_port_slacks $folder/views_ports_$corner.txt

# Port lines of a fixed number of fields, keyed by port name
proc read_port_lines {path fields} {
  set found {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != $fields} {
      puts "FAIL: unread line in $path: $line"
      exit 1
    }
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $found
}
set block [read_port_lines $folder/block_ports_$corner.txt 4]
set model [read_port_lines $folder/views_ports_$corner.txt 4]
if {[dict size $block] == 0} {
  puts "FAIL: no port slack of the block"
  exit 1
}

set differences {}
set compared 0
dict for {name values} $block {
  if {![dict exists $model $name]} {
    fail "port $name is not in the timing model"
    continue
  }
  lassign $values direction block_setup block_hold
  lassign [dict get $model $name] model_direction model_setup model_hold
  foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
    if {$block_slack eq "none" && $model_slack eq "none"} continue
    incr compared
    if {$block_slack eq "none" || $model_slack eq "none"} {
      lappend differences [list $name $direction $check $block_slack $model_slack inf]
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    if {abs($difference) >= 0.01} {
      lappend differences [list $name $direction $check $block_slack $model_slack $difference]
    }
  }
}

set channel [open $folder/differences_$corner.txt w]
puts $channel [format "%-28s %-6s %-5s %10s %10s %10s" port dir check block model difference]
set over 0
set worst 0.0
foreach entry [lsort -real -decreasing -index 6 [lmap entry $differences {
    linsert $entry end [expr {[lindex $entry 5] eq "inf" ? 1e9 : abs([lindex $entry 5])}]
  }]] {
  lassign $entry name direction check block_slack model_slack difference size
  puts $channel [format "%-28s %-6s %-5s %10s %10s %10s" $name $direction $check $block_slack $model_slack \
    [expr {$difference eq "inf" ? "missing" : [format %+.2f $difference]}]]
  if {$size > $tolerance} {
    incr over
    if {$over <= 20} {
      fail [format "%s %s: %s %s ps, block %s ps" $name $check [expr {$check eq "hold" ? "hold view" : "model"}] \
        $model_slack $block_slack]
    }
  }
  if {$difference ne "inf"} {
    set worst [expr {max($worst, $size)}]
  }
}
close $channel
if {$over > 20} {
  fail "[expr {$over - 20}] more port slacks differ by more than $tolerance ps"
}

# Differences by bus and check, model slack less block slack
set groups {}
foreach entry $differences {
  lassign $entry name direction check block_slack model_slack difference
  set key [list [regsub {\[\d+\]$} $name {}] $direction $check]
  if {$difference eq "inf"} {
    dict set groups $key missing 1
    continue
  }
  if {![dict exists $groups $key count]} {
    dict set groups $key count 0
    dict set groups $key low $difference
    dict set groups $key high $difference
  }
  dict set groups $key count [expr {[dict get $groups $key count] + 1}]
  dict set groups $key low [expr {min([dict get $groups $key low], $difference)}]
  dict set groups $key high [expr {max([dict get $groups $key high], $difference)}]
}
puts [format "%-14s %-6s %-5s %6s %9s %9s" port dir check ports lowest highest]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key bus direction check
  if {[dict exists $groups $key missing]} {
    puts [format "%-14s %-6s %-5s %6s %9s %9s" $bus $direction $check - missing missing]
    continue
  }
  puts [format "%-14s %-6s %-5s %6d %+9.2f %+9.2f" $bus $direction $check [dict get $groups $key count] \
    [dict get $groups $key low] [dict get $groups $key high]]
}
puts [format "port timing %s: %d slacks compared, %d differ, %d by more than %.1f ps (largest %.2f ps)" $corner \
  $compared [llength $differences] $over $tolerance $worst]

# OUTPUT SLEWS
# Each output's slew at the constraints' load, rising and falling, the model's largest against the block's largest and
# the hold view's smallest against the block's smallest
write_output_slews $folder/views_slews_$corner.txt
set block_slews [read_port_lines $folder/block_slews_$corner.txt 5]
set view_slews [read_port_lines $folder/views_slews_$corner.txt 5]
if {[dict size $block_slews] == 0} {
  puts "FAIL: no output slew of the block"
  exit 1
}

set slew_differences {}
set untimed 0
dict for {name block_values} $block_slews {
  if {![dict exists $view_slews $name]} {
    fail "output $name is not in the timing model"
    continue
  }
  foreach view {model model "hold view" "hold view"} edge {rise fall rise fall} \
      block_slew $block_values view_slew [dict get $view_slews $name] {
    if {$block_slew eq "none" && $view_slew eq "none"} {
      incr untimed
      continue
    }
    if {$block_slew eq "none" || $view_slew eq "none"} {
      lappend slew_differences [list $name $view $edge $block_slew $view_slew inf]
      continue
    }
    lappend slew_differences [list $name $view $edge $block_slew $view_slew [expr {$view_slew - $block_slew}]]
  }
}
dict for {name view_values} $view_slews {
  if {![dict exists $block_slews $name]} {
    fail "model output $name is no output of the database"
  }
}

set channel [open $folder/slew_differences_$corner.txt w]
puts $channel [format "%-28s %-9s %-4s %10s %10s %10s" port view edge block view difference]
set slew_over 0
set slew_worst 0.0
set slew_worst_at ""
foreach entry [lsort -real -decreasing -index 6 [lmap entry $slew_differences {
    linsert $entry end [expr {[lindex $entry 5] eq "inf" ? 1e9 : abs([lindex $entry 5])}]
  }]] {
  lassign $entry name view edge block_slew view_slew difference size
  puts $channel [format "%-28s %-9s %-4s %10s %10s %10s" $name [string map {" " _} $view] $edge $block_slew \
    $view_slew [expr {$difference eq "inf" ? "missing" : [format %+.2f $difference]}]]
  if {$size > $slew_tolerance} {
    incr slew_over
    if {$slew_over <= 20} {
      fail "$name $edge slew: $view $view_slew ps, block $block_slew ps"
    }
  }
  if {$difference ne "inf" && $size > $slew_worst} {
    set slew_worst $size
    set slew_worst_at "$name $edge, $view"
  }
}
close $channel
if {$slew_over > 20} {
  fail "[expr {$slew_over - 20}] more output slews differ by more than $slew_tolerance ps"
}
if {[llength $slew_differences] == 0} {
  fail "no output slew compared"
}
puts [format "output slew %s: %d slews of %d outputs compared, %d untimed on both sides, %d by more than %.1f ps\
  (largest %.2f ps%s)" $corner [llength $slew_differences] [dict size $block_slews] $untimed $slew_over \
  $slew_tolerance $slew_worst [expr {$slew_worst_at eq "" ? "" : ", $slew_worst_at"}]]

if {$failures > 0} {
  puts "check_views: $corner, $failures failure(s)"
  exit 1
}
puts "check_views: $corner, LEF, timing model and hold view agree with the database"
