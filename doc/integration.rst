Integration notes
=================

kewanee_trf is one flat ASAP7 block with eight fakeram7_64x256 macros, clocked by clk_core at 1.0 GHz and aclk at 500 MHz. These notes are for the owner of the level that places it. The ports and their protocols are in the interface note, and the floorplan and grid are derived in the specification (sections Floorplan and Power grid). Run r49's final database passes sign-off, but release 1.0 is not made (see the README), so the views below are working views until the release, and every figure here comes from run r23 unless another run is named.

Outline and placement
---------------------

The outline is 312.12 by 156.06 um, with its origin at the lower left corner, and the core is inset 1.08 um on every side. The block is placed unrotated and unmirrored (R0), because its bump landing areas follow the chip's bump grid. Its origin must lie 25 um to the left of and 25 um below the centre of a VDD bump, with that bump's column a VDD column of the chip's grid.

The abstract obstructs M1 to M8 over the whole outline, the signal pins included, as OpenROAD's own abstracts do, and M9 outside the bump landing areas. OpenROAD's detailed router reaches the pins through the obstruction. The level above routes nothing across the block on any layer. The one bus that crosses, the vector unit's store data, is carried by the block itself (see Pass-through).

Pins
----

Pins sit on the die edge, 0.4 um deep, in the bit order of their buses, so that no bus crosses itself. Buses alternate between two layers from one pin to the next. Positions count along the edge from the origin, and the LEF gives every pin exactly.

=====  ================  =======  ==========================================================================
Edge   Span (um)         Layers   Ports, in order
=====  ================  =======  ==========================================================================
north  2.00 to 52.06     M5, M7   scan_en, test_mode, scan_in, disp_op, rob_retire, rob_flush, disp_valid, disp_ready
north  53.06 to 152.06   M5, M7   l2_ld_data, l2_ld_tag, l2_ld_row, l2_ld_valid, l2_ld_ready
north  153.06 to 159.06  M5       rst_core_n, clk_core, aclk, aresetn
north  160.06 to 259.06  M5, M7   l2_st_valid, l2_st_ready, l2_st_tag, l2_st_row, l2_st_data
north  260.06 to 310.12  M5, M7   s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*, scan_out
south  2.00 to 104.71    M5, M7   me_opa_data, me_opa_info, me_opa_valid, me_opa_credit
south  104.71 to 207.41  M5, M7   me_res_valid, me_res_credit, me_res_tile, me_res_row, me_res_data
south  207.41 to 310.12  M5, M7   me_opb_valid, me_opb_credit, me_opb_data
west   1.50 to 48.30     M4, M6   pt_in_data[255:0]
west   77.03 to 79.03    M4       pt_in_valid
west   107.76 to 154.56  M4, M6   pt_in_data[511:256]
east   same as west      M4, M6   pt_out_data and pt_out_valid, at the heights of their pt_in bits
=====  ================  =======  ==========================================================================

Supply, bumps and the top metals
--------------------------------

Supply enters only through VDD and VSS bumps on a 50 um grid. Each bump lands on a 20 by 20 um area of M9, centred as below (um from the block's origin). The LEF's VDD and VSS pins are the M9 straps of the rail inside these areas, and these are also the points at which sign-off feeds the grid.

====  ===================  ==================
Rail  Bump centres x       Bump centres y
====  ===================  ==================
VDD   25, 125, 225         25, 75, 125
VSS   75, 175, 275         25, 75, 125
====  ===================  ==================

The block owns M8 and M9 over its whole outline. M8 carries horizontal straps of both rails, 1.6 um wide at a 5.2 um pitch, and M9 carries vertical straps 1.6 um wide at a 2.6 um pitch, in 50 um bands that belong to one rail each (VDD in the bands of the VDD bump columns). The level above may not route, place its own grid or drop vias on M8 or M9 inside the outline, and joins the block's supply only through the bumps on the landing areas. No signal of the block uses M8 or M9.

Static drop is judged with the block's bumps as ideal sources (sign-off's feed points on the landing areas). Under the power virus at sign-off power, run r49's final database drops 1.95% on VDD (13.7 mV) and 1.94% on VSS (13.6 mV), against 2.4% (16.8 mV at 0.70 V), which is the specification's 3% at 1.25 times the power. The whole 2.4% is taken by the block, so any drop between the bumps and the landing areas must come out of the remaining margin of 0.45 points on VDD (3.1 mV) and 0.46 points on VSS (3.2 mV), or the levels must share the limit again. The power-virus power is 133.7 mW, of which 79.1 mW is in the macros (7.0 mW of it for each as the specification counts them) and 10.6 mW in the clock. These figures rest on the typical-only macro views and are estimates.

Pass-through
------------

The vector unit's 512-bit store-data bus enters on the west edge and leaves on the east edge, two clk_core cycles later. Stage 1 is fixed at the west edge and stage 2 at the east edge, each flop in the row nearest its pin. The bus crosses the die on M6 over the macro rows, the low half (bits 255 to 0) over the south row and the high half over the north row, at the heights of its pins. The level above brings the bus to the west pins and takes it from the east pins on the tracks of those pins (M4 and M6 in turn, 0.18 um apart), and has 550 ps outside the block at each end.

Clocks
------

aclk must be clk_core divided by two outside the block, with their rising edges aligned at the block's pins. The block times the two as related clocks, with no clock groups. The rising edges may reach the two pins up to 50 ps apart, either clock first, and the paths that cross between them are timed with that skew added to the clock uncertainty: 80 ps for setup and 58 ps for hold in both directions. ``make check-crossings`` reports the worst slack of these paths at SS and FF on the final database, in the functional mode with scan_en and test_mode held low as sign-off holds them, and with the constraints read again on the extraction, so that the port budgets count from the register that they choose on it. On run r49's final database, from clk_core to aclk (33 endpoints) setup is +38.2 ps at SS (scan_in[39] to u_axi.s_axi_rdata[9]'s scan input) and hold +84.9 ps; at FF +144.3 ps setup and +19.7 ps hold. From aclk to clk_core (277 endpoints) +200.7 ps setup and +106.9 ps hold at SS, +335.2 ps setup and +9.2 ps hold at FF. The FF hold margins of 19.7 and 9.2 ps are what the level above has left beyond the 50 ps of skew.

Port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. The level above balances its own registers at these ports to the block's clock pin arrival plus the block's insertion delay. The insertion delay is the mean arrival of the rising edge at the registers, counted from the clock pin.

=========  ======  ==========================  ==========================  ==========================================
Clock      Corner  r47d tree stage (estimate)  r49 extracted (estimate)    Spread of the port registers, r49 extracted
=========  ======  ==========================  ==========================  ==========================================
clk_core   SS      407.6 ps                    420.7 ps                    392.1 to 443.5 ps over 3,815 port registers
aclk       SS      414.9 ps                    401.7 ps                    395.9 to 409.8 ps (57 port registers)
clk_core   FF      257.3 ps                    268.0 ps                    246.5 to 292.0 ps
aclk       FF      249.0 ps                    238.5 ps                    233.8 to 246.6 ps
=========  ======  ==========================  ==========================  ==========================================

The tree stage's figures are the mean arrivals at all registers on r47d's tree database with placement parasitics (clock wires on M5), written by ``make check-clock``. The extracted ones are the same check on r49's final database with its extraction read in place of the estimate (``make check-clock-final``); they count the clock port's driving cell. r49's final database keeps r47d's tree with ten leaf drivers of early port registers in RVT and one buffer of the store port's slot registers (patch_clock_0), routed again from the same guides. Sign-off's own clock arrival means on the same database are 420.7 ps at SS, 323.1 ps at TT and 268.0 ps at FF for clk_core, and 401.7, 297.1 and 238.5 ps for aclk. The timing models carry the insertion delay at every corner in their arcs, and ``make views`` prints it for each corner in the log of each model (r49: clk_core 389.5, 305.7 and 257.3 ps, aclk 351.1, 270.2 and 221.9 ps at SS, TT and FF, without the driving cell). Until release 1.0 the level above takes the insertion delay from the views of the database it is given.

Resets
------

Both resets are asserted and released synchronously at the port, each on its own clock, and each may be as short as one cycle. Each gates the block's accepting and valid outputs directly, so its path runs through to those outputs and is timed like data.

==========  ========  ===========  ============================================================
Reset       Clock     Input delay  Source
==========  ========  ===========  ============================================================
rst_core_n  clk_core  0 to 100 ps  a clk_core register at the block's north edge, since about 120 ps is left inside the block from the north pin to pt_out_valid on the east edge
aresetn     aclk      0 to 500 ps  an aclk register
==========  ========  ===========  ============================================================

The core's load unit cancels its outstanding tile loads at rst_core_n, and the L2 delivers no row of them after the reset.

Port budgets
------------

Each functional port has the time below outside the block, as a maximum input or output delay against the mean clock arrival at the port registers. Every minimum is 0 ps, so an input may change from the mean clock arrival at the port registers on, and each output is counted as held until that time. The block was closed with a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output.

===============================================  ========  =================================================================
Ports                                            Clock     External delay
===============================================  ========  =================================================================
l2_ld_*, l2_st_*                                 clk_core  500 ps
me_opa_*, me_opb_*, me_res_*                     clk_core  350 ps
disp_*, rob_retire, rob_flush                    clk_core  450 ps
pt_in_*, pt_out_*                                clk_core  550 ps
s_axi_*                                          aclk      800 ps
scan_in, scan_out (functional mode)              clk_core  500 ps
scan_en, test_mode (functional mode)             clk_core  0 ps, held low
every port in shift mode, both clocks at 10 ns   both      2500 ps for the scan ports, the functional figure for the others
===============================================  ========  =================================================================

Test
----

test_mode is 1 in shift mode, with both clocks at 10 ns, and 0 in the functional mode. scan_en is 1 while the chains shift. The functional mode holds it at 0, and the shift mode times it with a 2.5 ns input budget. There are 40 chains of at most 440 flops: 39 hold the clk_core flops and one the aclk flops. The chain list is written by the flow to its report folder (scan_chains.txt). The four reset synchronizer flops are not on a chain.

Neighbour rules
---------------

- The core dispatches only while disp_ready is high, retires an operation only after it is complete, and sends the first L2 row of a load no earlier than the cycle after the load's dispatch handshake.
- The matrix engine returns operand credits after taking a beat out of its buffer, discards the beats that arrive in the cycle after rob_flush, offers no result row of squashed work after the second cycle after it, and spends result credits only as it holds them.
- L2 discards store rows of unretired stores accepted through the cycle after rob_flush, and reuses a load tag only after all 16 rows of the earlier load have transferred.

Views
-----

``make views`` writes every view from the final database into build/views, after the flow's last stage, and then reads the LEF and each timing model back into a fresh OpenROAD session against the database. The GDS, netlist and SPEF are built there and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - How it is made
   * - kewanee_trf.gds
     - the flow's final GDS (the routed database merged with the cell layouts)
   * - kewanee_trf.lef
     - scripts/write_abstract.tcl on the database: the outline, every signal pin as placed, VDD and VSS on the M9 straps inside the landing areas, and the obstructions above
   * - kewanee_trf_SS.lib, kewanee_trf_TT.lib, kewanee_trf_FF.lib
     - OpenROAD's write_timing_model, in a session with that corner's cell libraries alone, the corner's extracted parasitics and the functional constraints without set_driving_cell, with the delay tables of each arc to an output moved to the block's late arrival at that output and its transition tables to the block's largest slew at the output pin, each without a port load and at the constraints' port load, and in proportion in between (scripts/write_timing_views.tcl)
   * - kewanee_trf_SS_min.lib, kewanee_trf_TT_min.lib, kewanee_trf_FF_min.lib
     - the hold view of each corner, read with ``read_liberty -min``: the timing model of the same session, renamed, with the delay and transition tables of each arc to an output moved in the same way to the block's early arrival and smallest slew at that output (scripts/write_timing_views.tcl)
   * - kewanee_trf.v
     - the flow's final netlist, without the physical-only cells
   * - kewanee_trf_SS.spef, kewanee_trf_TT.spef, kewanee_trf_FF.spef
     - OpenROAD's extract_parasitics with the platform's OpenRCX rules, in each corner's session
   * - kewanee_trf_func.sdc, kewanee_trf_shift.sdc
     - each mode's constraints as the timer holds them at SS, written by write_sdc with the register behind each port budget named (scripts/write_mode_sdc.tcl)

Notes on the timing models:

- Each model is written with one corner loaded. With several loaded, the fast model took the slow clock-to-output, which hides hold misses at the level above.
- The constraints have no driving cell, because write_timing_model counts the clock port's driving cell into every arc (about 25 ps on ASAP7), which would make hold at the level above look better than flat timing does.
- The models carry no derate, uncertainty or external delay. The level above applies its own.
- scan_en has its arcs in the functional model, so the level above must hold it low by case analysis there. test_mode is held low in the model and has no arc.
- write_timing_model builds the arcs to the outputs, from the clocks and from the resets, from the latest arrival only. Read for hold, such an arc would judge a register that a block output reaches from the late arrival, which is optimistic. The level above therefore reads the model with ``read_liberty -max`` and the hold view with ``read_liberty -min``.
- write_timing_model adds the outside load at the last buffer as a lumped load and leaves out what it adds on the wire from the buffer to the pin. On run r42n's routed database that made output setup optimistic by up to 8.68, 10.67 and 12.39 ps at SS, TT and FF. The writer therefore measures the block's arrival at each output without a port load and at the constraints' 10 fF and moves the tables to both. At 20 fF the FF model stays within 1.2 ps of the block. The transition tables had the same fault, the buffer's own slew rather than the slew at the pin (62 against 123 ps on me_opa_data[13] at FF and 10 fF), and are moved in the same way, so that each output's slew in the model is the block's at 10 fF.
- The fakeram7_64x256 macros have a typical view only, so the SS and FF models of every path through a macro are estimates.
- ASAP7 ships one set of extraction rules, so the three SPEF files carry the same resistance and capacitance.

The read-back compares the LEF's size and every pin's direction, layer and shape with the database, checks that each supply pin shape is M9 metal of its rail and that every sign-off feed point lies on one, and checks the obstructions on M1 to M9. A trial top then routes one net to the first pin of each edge and layer (scripts/check_lef_access.tcl). The read-back then times the block with its own SPEF and the wrapped timing model under the same plain constraints (zero external delays, 10 fF loads, no derate) and lists every port whose worst setup or hold slack differs between the two, in build/views/work/differences_CORNER.txt, and every output whose slew differs, in build/views/work/slew_differences_CORNER.txt. A slack or a slew that differs by more than 5 ps fails the target.

The views of run r49's final database, each corner with its own extraction, read back at SS, TT and FF: the trial top routed its 8 nets without a violation, every one of 7,794 port slacks agrees with the block within 0.01 ps, and every output slew within 2.33 ps (s_axi_bresp[0] rising, model); these figures are estimates. Earlier read-backs ran on tree databases, with parasitics estimated from placement, and on a routed database with its extraction (run r42n, r42's routed database without the routed ECO). On run r29's tree database the LEF agreed with the database in every pin, and the trial top routed its eight nets without a violation. Every input agreed within 0.01 ps at every corner, and the resets within 6 ps. On run r42's tree database, with the hold views, the outputs compare as below (view slack less block slack):

==========================================  ==================  ==================  ==================
Outputs                                     SS                  TT                  FF
==========================================  ==================  ==================  ==================
AXI4-Lite ready and valid, hold             +0.06 to +0.30 ps   -2.11 to -1.92 ps   -3.89 to -3.68 ps
512-bit buses, hold                         -4.18 to -0.05 ps   -5.74 to -0.15 ps   -7.60 to -0.21 ps
l2_st_valid, hold                           -9.97 ps            -11.79 ps           -13.04 ps
port slacks differing by more than 5 ps     9                   21                  31
==========================================  ==================  ==================  ==================

Without the hold view, the model's output hold on the same database was up to 48.3 ps optimistic at SS (the AXI4-Lite outputs) and 28.5 ps on the 512-bit buses. With it, no output's hold is optimistic by more than 0.30 ps. The differences over 5 ps are the output wire that the model leaves out, pessimistic for hold and optimistic for setup, and they fail the read-back's 5 ps bound, so the views row stays open in the pending list. Until the views are read back on a final database, the level above should time the block's outputs flat from the netlist and SPEF, or keep a margin of the listed difference.

On run r42n's routed database, each corner with its own extraction, the LEF read-back and the trial top passed again, and the port timing compares as below (view slack less block slack; ``runs/records/r43_release_run.rst``):

==========================================  ==================  ==================  ==================
Ports                                       SS                  TT                  FF
==========================================  ==================  ==================  ==================
me_opa_data, setup                          +1.85 to +8.68 ps   +1.76 to +9.84 ps   +1.55 to +11.79 ps
l2_st_data, setup                           +2.21 to +6.71 ps   +1.86 to +6.74 ps   +1.60 to +8.01 ps
me_opb_data, setup                          +1.55 to +6.00 ps   +1.83 to +6.01 ps   +1.58 to +7.17 ps
pt_out_data, setup                          +0.33 to +0.97 ps   +0.33 to +0.97 ps   +0.33 to +0.96 ps
inputs other than the resets                within 0.01 ps      within 0.01 ps      within 0.01 ps
aresetn, setup                              +5.46 ps            +5.87 ps            +7.30 ps
port slacks differing by more than 5 ps     233                 262                 945
largest difference                          8.68 ps             10.67 ps            12.39 ps
==========================================  ==================  ==================  ==================

The outputs' hold differed by the same amounts with the opposite sign, and the resets' input setup followed their arcs to the AXI4-Lite and accepting outputs. With each output's tables moved to the block's arrival at the port load, every port slack of the same database agrees within 0.01 ps at every corner, and the read-back passes (Hand-off views record, section "Output wire on r42n's routed database"). Checked at 10 fF at every corner and at 20 fF at FF, the model needs no output margin at the level above, though the slew it gives at an output pin is faster than the block's.
