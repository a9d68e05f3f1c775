# Deliberate bad input for scripts/check_floorplan.tcl: draws a VSS strap on M5 over the first array's east macro,
# 0.24 um inside its pin edge, as the macro grid of run r36 had it, which the check must report.
set block [ord::get_db_block]
set macro [[$block findInst u_array0.u_sram1.u_macro] getBBox]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$macro xMin] + round(0.24 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $left [$macro yMin] \
  [expr {$left + round(0.12 * $dbu)}] [$macro yMax] STRIPE
