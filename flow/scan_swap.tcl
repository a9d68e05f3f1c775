set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "The design has no scan_en net."
}

# RESET SYNCHRONIZERS
set listing $::env(RESULTS_DIR)/reset_sync_instances.txt
if {![file exists $listing]} {
  utl::error FLW 921 "$listing is missing. It is written by synthesis."
}
set channel [open $listing]
set synchronizers [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
  }
  incr gates
}

# SWAP
# The flow's scan_replace fails on this platform, so every flop is rebuilt here as its scan twin (DFFHQNx2 becomes
# SDFHx2, DFFLQNx1 becomes SDFLx1), with the same name and connections. SI takes the flop's own QN until the chains
# are stitched after global placement.
set swapped 0
set left_off {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set name [$inst getName]
  set synchronizer 0
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend left_off "$name $master_name"
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend left_off "$name $master_name"
    continue
  }
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}

# Any other flop without a scan twin is listed too
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && [lsearch -glob $left_off "[$inst getName] *"] < 0} {
    lappend left_off "[$inst getName] $master_name"
  }
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "clock gates on scan_en $gates"
puts $report "left off [llength $left_off]"
foreach entry $left_off {
  puts $report "  $entry"
}
close $report
utl::info FLW 922 "Swapped $swapped flops to scan flops, $gates clock gates on scan_en, [llength $left_off] flops left off."
