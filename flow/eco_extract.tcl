set eco_odb 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]

# EXTRACTION
# The platform's rules hold one process corner, so one SPEF is read for both timing corners. Extraction runs apart
# from the ECO's own session, because a detailed route in a session that has run extract_parasitics finds the
# routed wires cut off from their pins and stops (DRT-0206).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_read_constraints

# SLACK BY CORNER
set names {slow SS fast FF}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  utl::info FLW 990 [format "ECO %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
    $::env(ECO_TAG) [dict get $names $corner] $setup $setup_total $hold $hold_total]
}
utl::info FLW 991 [format "ECO %s: %d slew and %d capacitance violations" $::env(ECO_TAG) \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
