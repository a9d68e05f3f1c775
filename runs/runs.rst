Runs
====

Every run of the flow that decided something, failed ones too. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% derate, 10% on the macros and 30 ps uncertainty, ideal clocks and placement parasitics unless the row says otherwise. Hold is the worst hold slack at the same state. Overflow is the global router's total. All figures rest on the fakeram7_64x256 typical-only view and are estimates where that view matters. A record in ``runs/records/`` goes with each run that has one.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 10 11 9 10 7 21

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - a792a6d
     - synthesis, QUEUE_DEPTH 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,142 cells, 21,548 um2 with macros
   * - r02
     - a792a6d
     - placement, QUEUE_DEPTH 16; scan stitch failed
     - -301.7
     - -2,216
     - -3.9
     - GPL weighted congestion 1.40
     - n/a
     - 24,060 um2, 50% of the core
   * - r03
     - 941ccce
     - synthesis, QUEUE_DEPTH 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56,943 cells, 20,812 um2 with macros
   * - r04
     - 941ccce
     - grid analysis on the r05 placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - static drop 1.99% VDD, 1.82% VSS at 124 mW
   * - r05
     - 941ccce
     - placement, QUEUE_DEPTH 8, 40 chains
     - -198.5
     - -1,516
     - -3.3
     - GPL weighted congestion 1.33
     - n/a
     - 63,489 placed instances
   * - r06
     - 941ccce
     - global route of r05
     - -211.6 (global-route parasitics)
     - -82.7
     - +18.7
     - 47,972
     - n/a
     - wire 1,659,224 um
   * - r07
     - b56a2f3
     - CI on a clean clone, through global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - check_placed failed: 20,208 supply pins of placement buffers unconnected
   * - r08
     - 79895e5 with changes
     - placement and global route, pass-through fixed at the edges, 100 ps reset budget
     - -69.7
     - -4.9
     - -6.9
     - 48,916
     - n/a
     - grid drop 2.25% VDD, 2.88% VSS at 136 mW (flow's analysis)
   * - r09
     - 1b8aaf3
     - placement, select copies, blocked gap with pocket
     - -57.5 (-18.5 with scan_en static)
     - -10.7
     - -3.1 (macro input, ideal clocks)
     - GPL weighted congestion 1.26
     - n/a
     - 64,075 placed instances, 11,268 buffers
   * - r10
     - r08 flow, previous RTL
     - clock tree trials on a placement
     - -185.3 (trial d, before repair)
     - n/a
     - -222.3
     - n/a
     - n/a
     - clk_core skew 216 ps (trial d)
   * - r11
     - 4d59950
     - clock tree with hold repair, then one global route outside the flow
     - -113.1 (global-route parasitics)
     - -30.7
     - -73.2
     - 93,928
     - n/a
     - 81,788 instances after the tree, 14,894 hold buffers
   * - r12
     - 4d59950
     - CI on a clean clone: bench, coverage, mutants, flow to global placement, early sign-off, own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all passed in about 40 minutes on 8 threads
   * - r13
     - 5ed06a3, PLACE_DENSITY 0.45
     - global placement and a global route without the tree
     - n/a
     - n/a
     - n/a
     - region overflow 23,038 against 31,466 at 0.60
     - n/a
     - see record
   * - r14
     - 3e599b4 (RTL), 5ed06a3 flow at density 0.45
     - placement; global route of the placement outside the flow; tree trial with -balance_levels
     - -163.6 (scan_en free; -2.6 at a macro input otherwise)
     - -38.0
     - n/a
     - 18,936 (placement only, 3 iterations)
     - n/a
     - 56,258 cells synthesized
   * - r15
     - 6b04328 to d3d09f4
     - clock tree and global route; detailed route stopped in its first iteration
     - -119.6 (global-route parasitics, flow's view)
     - -29.6
     - n/a
     - 15,867 after the tree (3 iterations); 12,534 (10 iterations); 7,080 placement only
     - n/a
     - 15,880 hold buffers
   * - r16
     - cc9da09 with the r16 port hook
     - clock tree with branch balance, not routed
     - n/a
     - n/a
     - n/a
     - 6,968 (placement only)
     - n/a
     - 11,731 hold buffers; clk_core spread 110 ps; 27 port registers outside 30 ps
   * - r17
     - 6f5605b
     - every stage to GDS (detailed route bounded at 4 iterations); whole sign-off in both modes, all but seven checks reported
     - -101.6 (sign-off, extracted)
     - -7.7
     - -65.2 (FF)
     - 7,475 after the tree; 3,812 placement only
     - 15,753
     - 81,523 placed instances, 14,439 hold buffers, 53.1% utilization with taps
   * - r18
     - cafacb6 from r17's placement
     - clock tree and global route; grid test on r17's tree (global route only)
     - -69.4 (global route)
     - -3.3
     - -79.3 (FF, global route)
     - 7,724 (old grid); grid test 7,405 old, 1,218 new
     - n/a
     - 15,089 hold buffers; setup WNS -15.2 ps after repair at the tree (r17 -60.0)
   * - r19
     - cafacb6, clean clone, 12 threads
     - every stage to GDS (detailed route 9 iterations), net-name ECO on the routed database, whole sign-off in both modes and the own checks
     - -118.8 (sign-off, extracted); -51.2 at global route
     - -23.0
     - -45.7 (FF, sign-off)
     - 1,143 after the tree
     - 315 router violations; 69 shorts; 5 of 8 deck items
     - 85,505 placed instances, 9,638 hold buffers, 53.8% utilization with taps; 136.7 mW; IR VDD 4.17%, VSS 1.90%
   * - r20
     - 00cba63 on r19's placement, 4 threads
     - clock tree with the macro clock taps, global route
     - -100.1 (global route)
     - -5.0
     - -75.7 (FF, global route)
     - 1,075
     - n/a
     - macros at 564 to 579 ps against 570.6 ps; 7,397 hold buffers
   * - r21
     - r20 with SETUP_SLACK_MARGIN=60, 3 threads
     - clock tree and global route
     - -79.7 (global route)
     - -0.73
     - -47.8 (global route)
     - 1,061
     - n/a
     - 5,794 hold buffers
   * - r22
     - 042f13b on r19's placement, SETUP_SLACK_MARGIN=60, 3 threads
     - clock tree only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the restitch renames the five old scan_out nets; no port name left on an internal net
   * - r23
     - dc717a2 clean clone, fast-forwarded to 8ff010e before the tree stage, 12 threads
     - every stage to GDS (detailed route 9 iterations), whole sign-off in both modes (twice: with r19's pending list, then with r23's) and the own checks
     - -78.1 (sign-off, extracted); -37.9 at global route
     - -2.16
     - -63.8 (FF, sign-off)
     - 1,086 after the tree
     - 367 router violations; 82 shorts; 7 of 10 deck items
     - 80,197 placed instances, 11,787 hold buffers; 52.95% utilization with taps; 134.9 mW; IR VDD 2.07%, VSS 1.88% (pass)
   * - r24
     - 8ff010e on r19's placement, 3 threads
     - clock tree without timing repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk_core 475.1 to 565.9 ps at SS (r19 535.9 to 667.2); 1 port register outside 30 ps at SS, 0 at FF (r19 33 and 9)
   * - r25
     - 418de0d (flow/eco.tcl) on r19's routed database, 3 threads
     - timing ECO: extraction and repair; detailed reroute stopped
     - -118.8 before, +0.03 after repair (ECO session, extracted, not rerouted)
     - -23.1 before
     - -49.7 (both corners)
     - n/a
     - about 2.2 million in the reroute's first iteration (stopped)
     - 413 slew buffers, 424 hold buffers, 156 resized cells
   * - r26
     - 2c4131f clean clone (tree stage restarted at f0fe15c), 12 threads
     - global placement, then the tree; lost with the machine
     - n/a
     - n/a
     - n/a
     - 304 (placed design, 3 iterations)
     - n/a
     - inner macros back to back, pair channels 39 um; overflow over the joined macros
   * - r27
     - r26 with pair channels 34 um and a blocked gap of 14 um
     - global placement; lost with the machine
     - n/a
     - n/a
     - n/a
     - 79 (placed design, 3 iterations)
     - n/a
     - M6 53 of the 79
   * - r28
     - tree with -no_insertion_delay on r26's placement, 4 threads
     - tree stage; lost with the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no figure
   * - r29
     - c2f43ac clean clone, fast-forwarded to 9cc647f before the second global route, 8 threads
     - tree, global route (0 overflow, repair of slew, capacitance and setup at both corners), detailed route unbounded; the run was ended by the session stop during detailed route
     - -61.5 (global route, after repair)
     - -1.47 (global route)
     - -188.6 (global route, not repaired there); +10.0 at the tree
     - 89 (first route, stopped); 0 with M6 at full tracks
     - 86 violations after the 23rd iteration (unbounded, not converged at the session's stop)
     - 79,296 placed instances after global route, 10,672 hold buffers at the tree; 53% utilization
   * - r30
     - ce5ccbd clean clone (latency balancer on), 8 threads
     - tree stage: legalization after hold repair failed (DPL-0036)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,340 hold buffers; mean 575.6 ps at SS
   * - r31
     - leaf balance (trial branch) on r29's placement, 4 threads
     - tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22 leaf buffers, 10,802 hold buffers; 1,080 port registers outside 30 ps at SS (r29 1,111)
   * - r32
     - global route of r29's tree with M4 0.15 and M2 0.20 as well, 3 threads
     - stopped once r29's route had passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r34
     - r29's tree stage again on r29's placement with probes after each step, 2 threads
     - tree stage to timing repair; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - u_array3.issue_data[327] 509.1 ps before the branch balance, 424.1 ps after it; mean 461.0 then 494.5 ps (SS)
   * - r29e
     - stage eco (flow/eco.tcl) on r29's failed global route, 4 threads
     - ECO dry run to the detailed route, placement parasitics; r29 itself stopped at global route (GRT-0116)
     - -58.8 before (placement parasitics)
     - n/a
     - -106.0 before (both corners)
     - 89 (r29)
     - n/a
     - 14,301 hold buffers, 1,229 resized cells, 128 pin swaps; 28,475 nets to route again
   * - r35
     - 4b7784c clean clone; 6563290 from the tree, c4d5415 from the second global route, eco.tcl of 8d045e1; 12 threads (14 for routing)
     - global route (4 overflows at M2 and M4 0.25, stopped; 0 at 0.20), detailed route, routed ECO (its route held 2 violations on M6 when the session ended)
     - +10.7 at global route after repair (10 ps margin); -48.6 extracted before the ECO
     - -0.26 extracted before the ECO
     - -40.6 at FF (global route, 563 endpoints); -25.1 at FF extracted before the ECO
     - 0 (second route)
     - 0 router violations after 14 iterations (32 minutes)
     - 76,465 placed instances after global route, 8,438 hold buffers at the tree; port registers all within 30 ps at SS and FF
   * - r35b
     - 6563290, r35's tree database, global route with the old adjustments and 60 congestion iterations, 3 threads
     - stopped at the 20th iteration once r35's second route had passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r35c
     - r35's clone with the eco.tcl of 3986567 (whole-block ECO route), 6 threads
     - routed ECO; stopped during its second route attempt when memory ran short
     - -48.6 extracted before the ECO
     - n/a
     - -25.1 at FF extracted before the ECO
     - n/a
     - ECO route: 5 violations after 20 iterations, as r36
     - n/a
   * - r36
     - 3986567; build restored through the tree from r35, global route on at 9 threads
     - global route, detailed route (both as r35), routed ECO with the whole block routed again; stopped in the ECO's second route attempt
     - -48.6 extracted before the ECO
     - -0.26 extracted before the ECO
     - -25.1 at FF extracted before the ECO
     - 0
     - 0 after 14 iterations (45 minutes); ECO route 5 M6 spacing violations after 20 iterations (45 minutes), 16 after 4 more
     - the five violations against the macro grid's M6 pads 0.24 to 0.55 um inside the pin edge of u_array0.u_sram1
   * - r37
     - f0b246c clean clone, empty build, make signoff NUM_CORES=6 (candidate release run)
     - stopped at the start of the detailed route once commit bc1cbe7 changed the floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r38
     - bc1cbe7 clean clone, empty build, make signoff; 8 threads through placement, then restarted at 14 threads from the tree stage
     - GDS and the whole sign-off: SIGNOFF FAIL only on the stale pending rows of routing, drc and lvs, which pass; slack, clocks and electrical open; IR VDD 1.96%, VSS 1.94%
     - +9.5 at global route after repair; -75.3 extracted before the ECO, -275.2 after it
     - -1.08 before the ECO, -314.6 after it
     - -43.4 at FF before the ECO (TNS -10.37 ns), -7.2 at FF after it (TNS -0.03 ns)
     - 0
     - 0 after 10 iterations (28 minutes); the ECO's whole-block route 0 in its first attempt
     - 75,694 placed instances after global route, 79,859 in the final database; 7,559 hold buffers at the tree and 4,031 in the ECO; 223 port registers outside 30 ps at SS on the tree database
   * - r38t
     - bc1cbe7 with the balance's rounded steps (as 89810bb), tree stage alone on r38's placement, 2 threads
     - tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 3,850 port registers within 30 ps at SS and FF; clk_core 397.9 to 448.0 ps at SS; 6,655 hold buffers
   * - r38e
     - 0ff4444's eco.tcl cut after its repair, on r38's routed database, three probes with different global routes, 1 to 7 threads
     - ECO repair and global route; no detailed route
     - +129.3 (incremental route, wires kept; global-route parasitics), -178.0 (whole-block route)
     - n/a
     - -86.6 on global-route parasitics in both
     - n/a
     - n/a
     - the five detoured nets' guides 5.7 to 19.9 um tall with the wires kept, 64.4 to 119.1 um with them removed; FLW-0993 seen to fail on a net without guides
   * - r39a
     - effe61c, build of r38 restored to the tree stage, 14 threads
     - tree stage, then stopped in global route
     - n/a
     - n/a
     - +10.0 after 4,417 hold buffers
     - n/a
     - n/a
     - three clock pins over 55 um from their leaf driver buffered halfway; check_clock_arrival: u_passthrough.out_data[256] +35.9 ps at SS and +30.9 ps at FF after the mean, the only failure
   * - r39b
     - ffa39b0, same build, 14 threads
     - tree stage, then stopped in global route
     - n/a
     - n/a
     - +10.0 after 7,627 hold buffers
     - n/a
     - n/a
     - two far clock pins moved to leaves 7.0 and 10.5 um away, one buffered; the constraints, read before the balance, took u_passthrough.out_data[256] as the mean's register, and its move shifted every port's budget
   * - r39
     - 5f480c0 (ECO with 7d0484e's flow files), build of r38 restored to the tree stage, 14 threads
     - make signoff: sign-off OPEN; own checks not run (see record)
     - -15.2 at global route; -68.4 extracted before the ECO, -66.9 after it and in sign-off (130 endpoints, -2.80 ns)
     - -2.80
     - +16.5 SS, -1.3 FF after the ECO; sign-off: hold met at SS, TT and FF
     - 0
     - 0 after 23 iterations; 0 after the ECO's route (14)
     - 8,548 hold buffers at the tree, 2,381 in the ECO; port skew 65.2 ps at SS; 86 slew pins; clock slew at TT met; IR passes
   * - r40
     - 393a709 from a clean clone and an empty build to the detailed route; ECO at 68cd343; 14 threads
     - ECO's route, stopped when the work landed
     - +13.2 at global route (50 ps margin); -10.5 extracted before the ECO
     - -0.01
     - -55.5 SS, -52.7 FF before the ECO
     - 0
     - 0 after 13 iterations
     - 8,550 hold buffers at the tree; the ECO at 20 ps hold margin (15,878 buffers, -36.4 ps left) stopped, the ECO at 10 ps (2,720) still routing
   * - r41t
     - the commit after 6b6ea90 (chain heads at the mean), build of r40 restored through placement, 4 threads
     - tree stage and the own clock check at SS and FF
     - +48.5 after the tree (60 ps margin)
     - n/a
     - +10.0 after 8,609 hold buffers
     - n/a
     - n/a
     - clk_core chain heads -3.1 to +5.7 ps from the mean at SS (r39's tree: +4.3 to +29.0), -11.6 to +13.4 ps at FF; own check passes with 3,880 port registers
   * - r41
     - 6b6ea90 from a clean clone and an empty build, 14 threads
     - make signoff and make views; the ECO's route still running when the work landed
     - same as r40 through the detailed route; -10.5 extracted before the ECO
     - -0.01
     - -55.5 SS, -52.7 FF before the ECO
     - 0
     - 0 after 13 iterations (as r40)
     - release run of 6b6ea90; no final database at landing
   * - r42
     - 89eb72b from a clean clone, an empty build and an empty HOME, 14 threads
     - make signoff; stopped in the ECO's route (third attempt) to land
     - +34.9 at global route (50 ps margin); -30.0 extracted before the ECO; no setup violation after its repair
     - n/a
     - -82.2 before the ECO; 2,706 hold buffers in it
     - 0
     - 0 after 7 iterations; ECO route: 80,322 after its first pass, 18,873 after one iteration, restarted twice on DRT-1231
     - release run of 89eb72b; 8,609 hold buffers at the tree, 2,706 hold and 834 slew buffers in the ECO; no final database
   * - r42n
     - r42's routed database finished without the ECO (do-finish do-gds, 2 threads) in a clone of ba374f5; sign-off's layout and timing checks as a probe (--only, -j 3)
     - GDS; placement, grid, macros, power, parasitics, corners, IR and routing pass; slack and electrical fail, as before any ECO; clocks fail on port skew (88.5 ps at SS, 514 of 3,825 port registers, me_opb_data)
     - -30.0 at SS in sign-off (17 endpoints)
     - -0.15
     - -82.2 SS, -81.3 TT, -81.2 FF (1,163 endpoints at FF), scan hops into u_array3 worst
     - 0
     - routing passes in sign-off
     - IR VDD 1.96%, VSS 1.94%; 313 slew pins at SS (0.413 ns)
   * - r43
     - ba374f5 clean clone with r42's build (the stage cache kept every stage to the detailed route), 14 threads
     - make signoff; the ECO's whole-block route stopped at landing
     - -30.0 extracted before the ECO (as r42); no setup violation after its repair
     - n/a
     - -82.2 before the ECO; 2,706 hold buffers in it
     - 0 (incremental global route)
     - ECO route: 70,705 after its first pass, 23,686 after iteration 1, 2,329 after iteration 10, 1,252 after iteration 13; still routing at landing
     - 2,706 hold and 834 slew buffers in the ECO, as r42; no final database
   * - r44
     - clone of 501c3df with the repeater pass on r42's placement (stage cache), 8 threads
     - global route; stopped
     - +46.9 at global route (50 ps margin)
     - n/a
     - n/a
     - 0
     - n/a
     - 35 clock repeaters, 8,488 hold buffers at the tree; clock check on the global route fails with 1,091 port registers outside 30 ps at SS (pt_out_data +90.4 ps); dropped
   * - r44b, r44B
     - 501c3df clones with a branch balance in the global-route stage (r44b on r44's tree, r44B on r42's), 6 threads
     - global route; the stage stopped (EST-0104 after odb edits; SIGSEGV in the router's net removal)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - no database; see records/r44_clock_global_route.rst
   * - r44B, r44C1 (add only)
     - 501c3df clones on r42's tree, upper clock nets on M4 to M7 (r44B) or M6 to M7 (r44C1), add-only balance to the latest large branch, 6 threads
     - global route; stopped in the stage's repair
     - n/a
     - n/a
     - n/a
     - 0 (38.64% and 38.60% of the resources)
     - n/a
     - before the balance, the latest large branch +89.9 ps (M4 to M7) and +44.7 ps (M6 to M7) after clk_core's mean at SS; the balance's target rose every round (to 1,044.0 and 776.5 ps); no database
   * - r45a, r45b
     - b20e0ab clones on r42's tree (stage cache), upper clock nets on M6 to M7 (r45a), with slew and capacitance margins of 20% (r45b), 7 threads
     - global route
     - +31.7 at global route (50 ps margin)
     - 0.00
     - 365 and 368 hold violations on the global route (r42: 1,098)
     - 0 (38.60%)
     - n/a
     - clock check on the global route: 566 port registers outside 30 ps at SS, 820 at FF (r42: 696 and 741); me_opb_data +43.2 ps at SS (r42: +85.8), pt_out_data +50.8 ps at FF
   * - r45c
     - 1ff7cb1's global-route stage (b20e0ab clone) on r42's tree; 4 threads at global route, 14 from the detailed route
     - final database; sign-off's slack, electrical and clocks groups as a probe (--only, -j 12)
     - -2.4 at global route; -63.2 extracted before the ECO (me_opa_data[305], launch clock +105 ps over capture); -45.5 at SS in sign-off (7 endpoints)
     - -0.74 (SS, before the ECO)
     - +5.3 at global route after 1,354 hold buffers; -7.5 SS and -7.0 FF extracted before the ECO (r42: -82.2); -3.6 FF in sign-off (1 endpoint, me_res_data[193])
     - 0
     - 0 after 7 iterations (58 min); ECO's whole-block route 0 after 35 iterations (83 min)
     - the ECO repaired 837 hold endpoints (807 buffers) and 606 slew nets (663 buffers) in place of r42's 2,706 and 834; 8 slew pins at SS in sign-off; own clock check on the final extraction fails (1,002 port registers outside 30 ps at SS, 1,035 at FF)
   * - r46
     - 0b16ee3 from an empty build (stamps saved again for d68541d, netlist equal), 14 threads to placement, 7 from the tree stage; tree and global route with 31bd5ed and 86c6662
     - global route (the first tree stage stopped in legalization, DPL-0036, 79 cells; the first global route likewise, 9 cells)
     - -1304.8 at the global route's end (hold chains legalized far from their nets)
     - n/a
     - 11,568 hold buffers at the tree stage (r42: 8,609), 5,957 at global route; -37.4 at its end
     - 0 (39.09%)
     - n/a
     - clock check on the global route: 1,237 port registers outside 30 ps at SS, 1,196 at FF; 56,527 cells synthesized
   * - r46b
     - r46 with the balance buffers at the driver's end of each branch's clock net (c72dc71), 7 threads
     - global route
     - -1576.3 at the global route's end (me_res_data[265] through a spread hold chain)
     - n/a
     - 11,157 hold buffers at the tree stage, 3,246 at global route; +8.2 at its end
     - 0 (39.35%)
     - n/a
     - clock check on the global route: 8 port registers outside 30 ps at SS, 1 at FF; crossings between aclk and clk_core met at SS and FF
   * - r46c
     - r46b with the balance target at the latest branch of 256 registers or more less 15 ps (not committed), 14 threads
     - global route
     - -2052.7 at the global route's end
     - n/a
     - 9,642 hold buffers at the tree stage, 5,072 at global route; -68.1 at its end
     - 0 (39.45%)
     - n/a
     - clock check on the global route: 2,306 port registers outside 30 ps at SS (u_load_port.in_data +91.1 ps)
   * - r46d
     - r46b with the tree stage's clock wires estimated at M6 (not committed), 14 threads
     - global route, stopped: its incremental route after hold repair had not ended after 27 minutes
     - n/a
     - n/a
     - 8,257 hold buffers at the tree stage; -156.5 on the global route before its repair, 6,010 buffers
     - n/a
     - n/a
     - legalization moves up to 44.2 um at the global route; the balance did not settle (34 branches in round 6)
   * - r46e
     - r46b with far branch roots taken to the nearest level-4 net (in the flow since 66043eb, with equal files), 14 threads to the global route, 12 for the detailed route, 14 from the routed ECO
     - routed ECO, stopped in its whole-block route (16,430 violations after 9 iterations, 100 minutes)
     - -221.5 at the global route's end (-165.1 with the constraints read on its parasitics, own probe); -175.6 extracted before the ECO
     - -0.89 (SS, before the ECO)
     - 9,551 hold buffers at the tree stage, 5,244 at global route; -14.4 at its end (-35.2 at FF read again); -44.3 FF extracted before the ECO (891 endpoints)
     - 0 (39.25%)
     - 0 after 7 iterations (44 min 39 s)
     - clock check on the global route: 1,613 port registers outside 30 ps at SS, 535 at FF (the moved ungated branch -95.8 ps); result port inputs -3.8 to +20.1 ps on the tree stage's estimate
   * - r46en
     - r46e's routed database finished without the ECO (``make signoff ECO=0``, c4d5a05), 14 threads
     - final database; whole sign-off (2,430 s at -j 14) and the own checks
     - -174.0 at SS in sign-off (22 endpoints); TT +69.6, FF +142.7
     - -0.85 (SS)
     - -7.5 SS (5), -29.2 TT (255), -42.9 FF (485 endpoints, result port inputs)
     - 0
     - 0; DRC, LVS and routing pass in sign-off
     - SIGNOFF FAIL: ir (VDD 3.46%, VSS 2.68%), slack, clocks (port skew 97.8 ps at SS), electrical (129 slew pins at SS) open; 83,799 placed cells, 53.63%; scan shift, reset, cells and crossings pass; clock check 1,517 port registers outside 30 ps at SS
   * - r47a
     - 44ae41e's global-route stage with the upper tree moved to its loads only (not committed), on r46e's placement, 7 threads
     - global route
     - -1150.4 at the global route's end (me_res_data[268]'s chain between the pocket and a channel)
     - n/a
     - 9,369 hold buffers at the tree stage, 2,510 at global route; -43.7 before its repair, +5.2 after
     - 0 (38.96%)
     - n/a
     - balance settled in 10 rounds; clkbuf_4_8_0's loads spread over 150 um, the result port's input gate 94.8 um from it
   * - r47b
     - r47a with level-4 loads taken to the nearest level-4 buffer and the tree builder's upper repeaters removed (not committed), 7 threads
     - tree stage; stopped in the global route
     - n/a
     - n/a
     - 8,906 hold buffers at the tree stage
     - n/a
     - n/a
     - result port's input registers +13.9 to +37.8 ps after the mean at SS on the tree stage's estimate
   * - r47c
     - r47b with branch roots moved to the middle of their own loads (not committed), 4 threads at the tree stage, 10 at global route
     - global route; detailed route stopped for r47d
     - -23.5 at SS on the global route (one endpoint, l2_ld_ready; constraints read on its parasitics, own probe)
     - -0.02
     - 8,287 hold buffers at the tree stage, 2,158 at global route; -29.8 before its repair, +14.7 at SS after
     - 0
     - n/a
     - own clock check on the global route: 14 port registers outside 30 ps at SS, 1 at FF (u_store_port.l2_st_tag[4] on an inner clock net, -45.0 ps)
   * - r47d
     - 44ae41e on r46e's placement (stages to placement of commit 66043eb, equal files), 4 threads at the tree stage, 5 at global route, 12 for the detailed route, 14 from the routed ECO
     - final database, whole sign-off with --record (SIGNOFF FAIL with the earlier pending list; see record), own checks and views
     - -162.3 at SS on the global route (10 endpoints, one placement buffer of 383 ps slew); -177.3 extracted before the ECO, -119.7 after it and in sign-off (14 endpoints)
     - -0.85 (SS, sign-off)
     - 8,304 hold buffers at the tree stage, 1,408 at global route, 693 in the ECO; sign-off +13.2 SS, +12.1 TT, +2.3 FF
     - 0 (38.76%)
     - 0 after 7 iterations (36 min); ECO's whole-block route 0 after 12 iterations (38 min); sign-off's routing check 2 rule items at one M4 spot
     - IR VDD 1.95%, VSS 1.94%; port skew and clock slew (51.8 ps) pass; 3 slew pins at SS; 79,532 placed cells, 53.05%; own clock check passes on the tree database, fails at SS on the final one (51 port registers, up to -31.6 ps); views read back at SS, TT and FF
   * - r48a
     - a timing ECO on r47d's routed ECO database that sized and buffered on a fresh global route and routed the whole block again (not committed), 12 threads
     - routed; stopped before finish
     - -21.7 in its session; -82.3 at SS on its extraction read as sign-off reads it (u_store_port.slots[2])
     - n/a
     - 98 hold buffers; -27.0 at FF on its extraction (-8,430.6 in all; the new route slowed the upper clock nets, 63.4 ps in clkbuf_2_3_0_clk_core's stage at FF)
     - 0 (38.99%)
     - 0 (whole-block route)
     - 65 slew pins at SS (0.619 ns at _69145_/A2): the fresh route's new detours
   * - r48
     - 52ea7a9's timing ECO on r47d's routed ECO database (``make finish``, 12 threads), then ``make signoff`` (-j 12) and ``make views`` (3 threads)
     - final database, whole sign-off with --record, own checks and views
     - -22.3 at SS in sign-off (3 endpoints, l2_st_ready to the store port's slots); TT +97.3, FF +143.9; 23 cells to LVT, 10 clock leaf drivers to RVT
     - -0.03 (SS, sign-off)
     - +13.5 SS, +12.1 TT, +2.3 FF (sign-off)
     - as r47d
     - as r47d (no routing in the timing ECO); sign-off's routing check 2 rule items at the same M4 spot
     - SIGNOFF OPEN (25 passed; routing, slack, electrical open, each under a row); IR VDD 1.95%, VSS 1.94%; port skew 27.2 ps at SS; clock slew 51.8 ps; 3 slew pins at SS; 79,532 placed cells; own clock check passes on the tree and final databases at SS and FF; own crossing check passes at SS and FF with the constraints read again on the parasitics; views read back at SS, TT and FF
   * - r49
     - f2f3899 and 14439f0's patch ECO and swap ECO on r48's timing ECO database (``make finish``, 12 threads), then ``make signoff`` (-j 12), ``make views`` (3 threads) and the whole sign-off again with --record (-j 12) on the pending list of r49
     - final database, whole sign-off with --record, own checks and views
     - +1.5 at SS in sign-off (l2_st_ready to the store port's output clock gate); TT +102.1, FF +144.3; the flow's extraction -0.5 after the patch route, +1.9 after 7 swaps to LVT
     - 0 (SS, sign-off)
     - 600 hold buffers removed (69 tried and put back); sign-off +14.4 SS, +12.4 TT, +1.0 FF
     - n/a (incremental global route of the 548 changed nets with --allow_congestion; its report not read)
     - whole-block route from the guides 0 after 7 iterations (about 40 min); two earlier attempts of the changed nets among kept wires stopped (DRT-1231, then 1,793 violations stalled); sign-off's routing check passes
     - SIGNOFF PASS (28 passed) on the pending list of r49; the first sign-off, on r48's list, SIGNOFF FAIL only for its five rows under which nothing failed; IR VDD 1.95%, VSS 1.94%; port skew 28.6 ps at SS; clock slew 53.6 ps; no slew or capacitance violation; 78,936 placed cells, 52.96%; own clock arrival, crossing, scan shift, reset and cell checks pass; views read back at SS, TT and FF

Records
-------

- ``records/r02_first_placement.rst``: scan_en fan-out, chain count and queue depth.
- ``records/r05_placement_q8.rst``: reset-gated outputs and the placed instance count.
- ``records/r06_global_route.rst``: the congestion map at the central gap and the macro rows.
- ``records/r07_ci_supply_pins.rst``: unconnected supply pins of placement buffers.
- ``records/r08_edge_passthrough.rst``: the select fan-out path and the pass-through at the edges.
- ``records/r09_blocked_gap.rst``: select copies, the blocked gap and its pocket.
- ``records/r10_clock_tree_trials.rst``: where the macros join the clock tree.
- ``records/r11_first_full_pass.rst``: hold after the tree, scan order by clock arrival, and the global route of the full design.
- ``records/r13_density_trial.rst``: a lower placement density against the central channel's congestion.
- ``records/r14_column_crossbar.rst``: the crossbar merged by macro column, and the port cells beside their pins.
- ``records/r15_full_pass.rst``: the first full pass to GDS and sign-off.
- ``records/r16_branch_balance.rst``: clock branches balanced after the tree.
- ``records/r17_anchored_ports.rst``: port registers anchored on the macro rows' inner edges before placement.
- ``records/r18_macro_grid_vias.rst``: the macro grid's via stacks on M6, and the clock balance ahead of each branch.
- ``records/r19_clean_pass.rst``: the first clean make signoff, the net-name ECO and the whole sign-off.
- ``records/r20_macro_clock_taps.rst``: macro clock taps (DR6), and the setup margin at the tree (r21).
- ``records/r23_regional_branches.rst``: regional ungated branches (r24), a clean make signoff with the grid that
  passes IR drop (r23), and the timing ECO trial on the routed database (r25).
- ``records/r26_r28_floorplan_tree_trials.rst``: pair channels against the blocked gap, and the tree's delay buffers.
- ``records/r29_r32_closure.rst``: the tree without the latency balancer, a global route without overflow, and the
  run to sign-off.
- ``records/r35_pin_edges_clock_layers.rst``: the grid's M5 pairs off the macro pin edges, the macro clock pins
  buffered before the branch rounds, and the tree's upper nets on M4 to M7.
- ``records/r36_r38_eco_reroute_macro_grid.rst``: the ECO's whole-block route, its last violations at the macro
  grid's pads by the pin edge, and the macro grid moved off the pin edges (r38).
- ``records/r39_tree_constraints_eco.rst``: far clock pins, test_mode's buffer, the constraints read after the
  balance, the ECO on the project's constraints, and clock-gate enables (r39, r39a, r39b).
- ``records/r40_release_run.rst``: the run meant as the release run, its global route with 50 ps of setup margin,
  and the ECO's hold margin.
- ``records/eco_stage.rst``: the routed ECO as a stage, the cause of r25's failed reroute, and the ECO's dry run on
  r29's global route (r29e).
- ``records/r41_scan_chain_heads.rst``: the cause of clk_core's port skew (chain heads), the scan order that starts
  each chain at the mean (r41t), and the release run r41 of commit 6b6ea90.
- ``records/r42_release_run.rst``: the release run r42 of commit 89eb72b, stage by stage, and its sign-off.
- ``records/r43_release_run.rst``: the ECO's whole-block route on r42's stages (r43), the hold misses before the ECO
  by class, and sign-off's layout and timing checks on r42's routed database without the ECO (r42n).
- ``records/r44_clock_global_route.rst``: where the routed tree parts from the estimate (detours of upper clock
  nets), and three attempts at a tree balanced on the global route (r44, r44b, r44B, r44C1).
- ``records/r45_grt_hold.rst``: upper clock nets on M6 and M7, hold repaired on the global route, and the routed ECO
  that follows (r45a, r45b, r45c).
- ``records/r46_rtl_repairs_run.rst``: the RTL and constraint repairs from an empty build, the legalizer's reach, and
  five variants of the tree on one placement (r46 to r46e), r46e's
  route and stopped ECO, and the whole sign-off of its routed database without the ECO (r46en).
- ``records/r47_tree_top_run.rst``: the top of clk_core's tree at its loads, branch roots beside their own trees,
  the constraints read again on the global route (r47a to r47d), and r47d from the tree stage to its whole sign-off.
- ``records/r48_timing_eco_run.rst``: why the routed ECO missed setup at SS, a timing ECO that routed again (r48a),
  and the timing ECO of threshold swaps on the extraction, through r48's whole sign-off.
- ``records/r49_patch_eco_run.rst``: hold buffers that the final timing no longer needs, the slot registers' clock,
  the slew wires and the M4 spot; the patch ECO and swap ECO, through r49's whole sign-off.
- ``rtl_freeze.rst``: the RTL freeze, the outline and the bump landing points.
