# Deliberate bad input for flow/eco.tcl: the detailed router is stopped after its first iteration in every attempt,
# as a route that does not converge would end, so violations remain and the stage must stop.
set route_bound 1
lappend arguments -droute_end_iter 1
