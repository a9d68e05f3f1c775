global die_width die_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports matching the patterns, in pattern order and then in bit order
proc ports_in_order {patterns} {
  set found {}
  set rank 0
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $rank $bit $name]
    }
    incr rank
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}

# The nearest track of the layer at or after a coordinate across the edge
proc on_track {layer_name across position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$across eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {int(ceil(($position * $dbu - $origin) / double($step)))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread the ports evenly from one coordinate to another along an edge, alternating over the layers
proc place_span {ports edge layers from to} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    utl::error FLW 901 "No port matches the span $from to $to on the $edge edge."
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [on_track $layer x $along] $die_height] }
      south { set location [list [on_track $layer x $along] 0] }
      west  { set location [list 0 [on_track $layer y $along]] }
      east  { set location [list $die_width [on_track $layer y $along]] }
    }
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set size [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$edge in {north south}} {
      set pin_size [list $size 0.4]
    } else {
      set pin_size [list 0.4 $size]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# NORTH EDGE
# Dispatch, retire and scan inputs over the west margin, L2 load over array 0, clocks and resets at the centre,
# L2 store over array 1, and AXI4-Lite and scan outputs over the east margin. Buses over the macro rows take the
# vertical layers M5 and M7 in turn. The valid, ready and credit pins of each interface sit at the end of its span
# nearest the centre, because the reset gates them through paths that cross from the reset pin.
set centre [expr {$die_width / 2.0}]
place_span [ports_in_order {scan_en test_mode scan_in* disp_op* rob_retire rob_flush disp_valid disp_ready}] \
  north {M5 M7} 2.0 [expr {$centre - 104.0}]
place_span [ports_in_order {l2_ld_data* l2_ld_tag* l2_ld_row* l2_ld_valid l2_ld_ready}] \
  north {M5 M7} [expr {$centre - 103.0}] [expr {$centre - 4.0}]
place_span [ports_in_order {rst_core_n clk_core aclk aresetn}] north {M5} [expr {$centre - 3.0}] [expr {$centre + 3.0}]
place_span [ports_in_order {l2_st_valid l2_st_ready l2_st_tag* l2_st_row* l2_st_data*}] \
  north {M5 M7} [expr {$centre + 4.0}] [expr {$centre + 103.0}]
place_span [ports_in_order {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* scan_out*}] \
  north {M5 M7} [expr {$centre + 104.0}] [expr {$die_width - 2.0}]

# SOUTH EDGE
set third [expr {($die_width - 4.0) / 3.0}]
place_span [ports_in_order {me_opa_data* me_opa_info* me_opa_valid me_opa_credit}] south {M5 M7} 2.0 [expr {2.0 + $third}]
place_span [ports_in_order {me_res_valid me_res_credit me_res_tile* me_res_row* me_res_data*}] \
  south {M5 M7} [expr {2.0 + $third}] [expr {2.0 + 2 * $third}]
place_span [ports_in_order {me_opb_valid me_opb_credit me_opb_data*}] south {M5 M7} [expr {2.0 + 2 * $third}] \
  [expr {$die_width - 2.0}]

# WEST AND EAST EDGES
# The pass-through crosses on M6 over both macro rows: the low half of each bus faces the south row and the high
# half the north row, at the same heights on both edges.
set macro_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set low [ports_in_order {pt_in_data*}]
set high [lrange $low 256 end]
set low [lrange $low 0 255]
place_span $low west {M4 M6} 1.5 [expr {1.5 + $macro_height}]
place_span [ports_in_order {pt_in_valid}] west {M4} [expr {$die_height / 2.0 - 1.0}] [expr {$die_height / 2.0 + 1.0}]
place_span $high west {M4 M6} [expr {$die_height - 1.5 - $macro_height}] [expr {$die_height - 1.5}]

set low [ports_in_order {pt_out_data*}]
set high [lrange $low 256 end]
set low [lrange $low 0 255]
place_span $low east {M4 M6} 1.5 [expr {1.5 + $macro_height}]
place_span [ports_in_order {pt_out_valid}] east {M4} [expr {$die_height / 2.0 - 1.0}] [expr {$die_height / 2.0 + 1.0}]
place_span $high east {M4 M6} [expr {$die_height - 1.5 - $macro_height}] [expr {$die_height - 1.5}]

# EVERY PORT PLACED
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$term getName] has no place on the edges."
  }
}
