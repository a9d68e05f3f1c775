# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# CORE GRID
# Rails on M1 and M2, M5 straps across the whole core (over the macros too, where they meet the macro M4 rails),
# M6 and M7 straps outside the macro rows, and a dense M8 and M9 mesh that spreads the bump current.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pairs stand between the macros' pin edges. At an offset of 0.3 um a pair ran 0.15 um outside the pin edge of
# the west pairs' inner macros and 0.23 um from the east pairs' inner ones, and its via stacks took the M4 tracks in
# front of the pins. 85 of the 87 violations that r29's detailed route had left after 20 iterations lay within
# 0.5 um of those edges. At 3.03 um every
# pair is at least 2.7 um from a pin edge on the cell side and 1.2 um from it over the macro.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.03
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Bumps sit on a 50 um grid at (25 + 50i, 25 + 50j) um, VDD in even columns and VSS in odd ones. M9 is split into
# 50 um bands, one for each bump column and of its rail, so every bump lands on a 20 by 20 um area of its own net.
set m9_width 1.6
set m9_pitch 2.6
set band 50.0
for {set column 0} {$column * $band + $m9_width < $core_right} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set start [expr {max($column * $band, $core_left) + 0.5}]
  set end [expr {min(($column + 1) * $band, $core_right) - 0.5}]
  set straps [expr {int(floor(($end - $start - $m9_width) / $m9_pitch)) + 1}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -nets $net \
    -offset [expr {$start - $core_left}] -number_of_straps $straps
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stands V6 and V7 cuts 34 nm apart, under the 45 nm that the deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# The default V8 array breaks the layout rules, so its cut pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macro rails are M4. The M5 straps pass over them and take vias at every crossing. M6 and M7 over the macros
# stay free for the pass-through and the port buses, so M5 joins M8 by stacked vias that land on M6 and M7.
# The grid takes no halo around the macros. With the placement halo of 2 um here, the core grid left out its M2 to M5
# stacks in the cell row along each macro's edge, and that row's rails were fed only from its ends: VDD 4.17% at
# sign-off in run r19, and 5.19% against 2.43% without the halo in the project's own analysis of the regridded r19
# database.
define_pdn_grid -name macros -macro -cells fakeram7_64x256 -orient {R0 MY} -grid_over_boundary \
  -halo {0 0} -voltage_domains CORE
# At an offset of 0.3 um the first pair stood 0.24 to 0.55 um inside the inner macros' pin edges (and the last one
# 0.3 um inside the outer macros'), and its M5 to M8 stacks left small M6 pads in a column along the edge, where every
# wire that crosses the macro on M6 passes. Run r36's routed ECO held five M6 spacing violations to those pads at
# x = 120.86 to 121.10 um, the pin edge of the north row's west inner macro, through 20 iterations. At 3.03 um the six
# pairs stand 2.97 um inside both edges.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.03
add_pdn_connect -grid macros -layers {M4 M5}

# Over a macro M6 is the only horizontal signal layer. A full stack under the 1.6 um M8 strap took 20 M6 tracks at
# every M5 strap, and the global route overflowed M6 in columns there (6,672 on M6, run r17). Two rows of cuts
# leave those tracks free: 764 on M6 on the same tree database (run r18 grid test).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
