# Deliberate bad input for scripts/check_floorplan.tcl: turns the first array's west macro by 90 degrees in the
# loaded design, which the check must report.
set macro [[ord::get_db_block] findInst u_array0.u_sram0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
