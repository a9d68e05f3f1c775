# Deliberate bad input for scripts/check_floorplan.tcl: draws a VSS strap on M5 0.15 um west of the pin edge of the
# first array's east macro, as the grid of run r29 had it, which the check must report.
set block [ord::get_db_block]
set macro [[$block findInst u_array0.u_sram1.u_macro] getBBox]
set dbu [$block getDbUnitsPerMicron]
set right [expr {[$macro xMin] - round(0.15 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] [expr {$right - round(0.12 * $dbu)}] [$macro yMin] \
  $right [$macro yMax] STRIPE
