# Deliberate bad input for flow/eco.tcl, sourced through CHECK_DAMAGE_GUIDES after the incremental global route:
# removes every guide of one net with two pins or more, which the detailed router could not route, so the stage
# must stop (FLW-0993).
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] < 2 || [llength [$net getGuides]] == 0} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  puts "eco_net_without_guide: guides of [$net getName] removed"
  break
}
