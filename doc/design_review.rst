Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it, and a second set of cases was worked through the plan later. Each finding below has the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A compute beat whose two sources lie in one single-port array (t2 = t0 x t4 after reset, t0 x t0, or a source and its move) needs two reads of that array in one cycle, so the entry never issues and dispatch stops.
     - serious
     - Every read is selected on its own with its own array cycle, credit and valid. Reads of one beat in one array go out in different cycles, and the engine pairs beats in order on each port.
     - test=same_array
   * - DR2
     - l2_st_ready falls while four beats are in the read pipeline, so rows are lost or overwrite the held one.
     - serious
     - Store buffer of six rows, with a slot reserved at select like a credit.
     - test=store_backpressure
   * - DR3
     - A late write (a result row in the port register at a flush, or an L2 row held behind result writes while its load retires) lands after the tile was given out again and sets a ready bit early.
     - serious
     - A tile is never allocated while any accepted row for it is unwritten. At a flush, result rows in the input register, the buffer and the engine's flush window are dropped and credited back.
     - test=late_write, test=flush
   * - DR4
     - An outer product cannot start on a tile that is still loading when the L2 delivers a row every cycle into that array.
     - serious
     - A write and a read that want one array alternate. L2 rows wait in a load buffer and l2_ld_ready falls only when it could overflow.
     - test=load_wakeup
   * - DR5
     - A reset of clk_core alone leaves disp_ready and l2_ld_ready high during the pipelined synchronous reset, and old L2 rows for a reused tag land in a new tile after it.
     - serious
     - Accepting and valid outputs are forced low by the reset port itself. The load unit cancels outstanding loads at rst_core_n.
     - test=reset_core, test=reset_axi
   * - DR6
     - A 12 um pair channel cannot hold about 1,040 registers, 1,024 rotation multiplexers and hold buffers beside 1,050 macro pins.
     - serious
     - Pair channels of about 26 um, write-data registers free to move to the central channel, and macro clocks tapped about 50 ps early.
     - runs r09 and r11: the pair channels hold their registers (placement picture of r09). Run r17: after the branch balance the macros' clock pins arrive at 524.0 to 581.6 ps at SS against a register mean of 517.0 ps (placement parasitics), so they are not yet 50 ps ahead, and hold repair still buffers macro inputs. Run r20 (tree stage on r19's placement, ``flow/cts_macro_clock.tcl``): the six late macros are fed from earlier nets of the ungated tree and arrive at 564.0 to 578.9 ps against a target of 570.6 ps (mean 620.6 ps, SS, placement parasitics), and hold repair needs 7,397 buffers instead of 9,638. Run r23 (clean ``make signoff``): the macros arrive at 577.7 to 591.4 ps against a target of 582.2 ps (mean 632.2 ps, SS, placement parasitics); routed and signed off with the layout's other misses, so open. Run r29 (pair channels of 34 um, tree without the latency balancer): the macros are tapped against a register mean of 519.5 ps at SS, and hold repair at the tree buffers 781 macro inputs (placement parasitics). Run r35 (each macro clock pin buffered before the branch rounds): the register mean is 414.7 ps at SS, and hold repair at the tree buffers 16 macro inputs; not yet signed off, so open
   * - DR7
     - About 2,560 to 3,070 horizontal wires cross the die's middle against about 2,600 tracks where the cut passes through the macro rows.
     - serious
     - The second read bus serves operand B and the store port, so four buses cross. The pass-through is split over both macro rows, and the macro rows sit near the edges.
     - runs r06 (overflow over the inner macros), r09 (gap between the pairs blocked), r11 (93,928 overflow after the tree), r14 (crossbar merged by macro column, central channel clear) and r17 (port registers anchored on the rows' inner edges, 7,475 overflow after the tree, left over the macros on M6 at the grid's via columns) and r19 (macro grid stacks of two cut rows: 1,143 overflow after the tree, 315 detailed-route violations at the pin edge of the second macro of each row) and r23 (1,086 overflow, 367 detailed-route violations at the pin edge of the west pair's inner macro, x = 112 um) and r29 (pair channels of 34 um with a blocked gap of 14 um, M6 given all its tracks: the global route after the tree ends without overflow, against 89 with M6 at 0.10; detailed route in ``runs/records/r29_r32_closure.rst``, 85 of its last 87 violations at the inner macros' pin edges, under the core grid's M5 pairs) and r35 (M5 pairs moved 2.73 um off the pin edges, the tree's upper nets on M4 to M7, M2 and M4 at 0.20: global route without overflow; ``runs/records/r35_pin_edges_clock_layers.rst``) and r38 (the macro grid's straps 2.97 um inside the pin edges: global route without overflow, detailed route clean after 10 iterations and the routed ECO's route clean; ``runs/records/r36_r38_eco_reroute_macro_grid.rst``)
   * - DR8
     - The IR split gave 0.6% from bumps to M7, but the lateral drop on M8 alone is about 0.8%.
     - minor
     - Split of 1.0% bumps to M8, 0.6% M7 to M2, 0.5% rails, 0.3% margin, checked on the first grid.
     - first grid analysis at floorplan (runs/), and the first power-virus IR map of r19: VDD 4.17% and VSS 1.90% against 2.4%, the VDD drop in the cell row along each macro, where the core grid had no M2-M5 stacks inside the macro grid's halo (``runs/images/r19_VDD_ir.png``). The grid without the halo gave 2.43% against 5.19% in the project's own analysis of the regridded database, and run r23 routed it: sign-off's IR check passes with VDD 2.07% and VSS 1.88% (``runs/images/r23_VDD_ir.png``; an estimate, since the macros' power rests on their typical-only views); closed for the grid. Run r35 moves the core grid's M5 pairs by 2.73 um off the macros' pin edges, and r38 leaves six macro-grid pairs over each macro in place of seven: sign-off's ir check passes on r38's final database, VDD 1.96% and VSS 1.94% against 2.4%, every hot-spot class within the grid's 2.1% share (``runs/images/r38_VDD_ir.png``). On r42's routed database finished without the ECO (run r42n, a probe of sign-off's layout checks), the ir check passes with VDD 1.96% and VSS 1.94%; by class, VDD die 1.96%, macro pin rows 1.17%, clock leaf clusters 1.80%, crossbar 1.01% (r19: 4.17, 2.38, 3.43, 4.17), all within the grid's 2.1% (``runs/records/r43_release_run.rst``, ``runs/images/r42n_VDD_ir.png``; estimates) On run r46en, the mended RTL's final database, sign-off's ir check fails: VDD 3.46% and VSS 2.68% at clk_core's pin, where the clock tree's level-2 to level-4 buffers and the driver-end balance buffers stand in a patch of 6 by 3 um (``runs/images/r46en_VDD_ir.png``, ``signoff/pending``); a local current density of the clock, not the grid's share elsewhere (macro pin rows 1.41%). Run r47d puts the tree's upper buffers at the middle of their loads and the balance buffers 10 um from their drivers (commit 44ae41e): sign-off's ir check passes on its final database with VDD 1.95% and VSS 1.94%; by class on VDD die 1.95%, clock leaf clusters 1.82%, macro pin rows 1.13%, crossbar 1.01%, all within the grid's 2.1% (``runs/images/r47d_VDD_ir.png``, ``runs/records/r47_tree_top_run.rst``; estimates).
   * - DR9
     - The size target left out hold buffers.
     - minor
     - Placed instances are counted in the placed database, and hold buffers added later are reported beside that figure.
     - runs r09 (64,075 placed instances), r11 (81,788 after the tree and 14,894 hold buffers) r17 (86,828 after the tree and 14,439 hold buffers) r19 (85,505 in the final database, 9,638 of them hold buffers) r23 (80,197 in the final database, with 11,787 hold buffers inserted at the tree) and r29 (10,672 hold buffers at the tree, by class in ``runs/records/r29_r32_closure.rst``) and r35 (8,438 hold buffers at the tree, 5,383 of them on port inputs; 76,465 placed instances after global route) and r38 (7,559 hold buffers at the tree, 75,694 placed instances after global route, 79,859 in the final database with the routed ECO's 4,165 buffers) and r42 and r43 (8,609 hold buffers at the tree; the routed ECO adds 2,706 hold and 834 slew buffers, most of the hold work from clock branches that arrive up to 88 ps apart on the extraction, ``runs/records/r43_release_run.rst``); the planned count is corrected in the specification's Size section Run r46en: 83,799 placed cells in its final database, 9,551 hold buffers from r46e's tree stage and 5,244 from its global route (``runs/records/r46_rtl_repairs_run.rst``). Run r47d: 79,532 placed cells in its final database, 10,405 of them hold buffers (8,304 from the tree stage, 1,408 from the global route, 693 from the routed ECO; ``runs/records/r47_tree_top_run.rst``).
   * - DR10
     - A history record of (destination, old tile) cannot update the retirement map after a move.
     - minor
     - The record holds the architectural destination, the new tile and the old tile.
     - test=rename_move
   * - DR11
     - A command toggle from aclk fires again when either reset alone clears one side of it.
     - minor
     - The clk_core copy follows the toggle while either reset is asserted.
     - test=reset_core, test=reset_axi, test=axi

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR1
     - Reads selected on their own pair operand A of one compute with operand B of a younger one when a B source row is still loading. Making B follow A alone can deadlock two computes.
     - serious
     - An A read is selected only when both operands' rows of that beat are ready. B reads go out strictly in the order of their A reads, from a queue of pending B reads.
     - test=same_array (oldest_first_refilled), test=load_wakeup (wakeup_in_high_entry), test=random; held in the design from its first RTL
   * - SR2
     - Store completion and flush were undefined, so store rows could be lost at a flush or left in the buffer for a reused tag.
     - serious
     - A store is complete when L2 has accepted its 16 rows, and the core retires it only then. At a flush the store buffer is cleared, and L2 discards the rows of unretired stores accepted through the cycle after the flush.
     - test=flush, test=store_backpressure; held in the design from its first RTL
   * - SR3
     - A load accepted while no tile is free waits for rename, and its early L2 rows are dropped as an unknown tag, so the core hangs.
     - serious
     - disp_ready is high only when two more operations can be renamed, so every accepted operation is renamed in the next cycle and its tag is in the table before its first row can arrive.
     - test=load_wakeup (first row in the cycle after the handshake, also as tiles run short); held in the design from its first RTL
   * - SR4
     - An operand beat on the port at a flush survives in the engine and shifts the pairing of later beats.
     - serious
     - An operand flush window: the engine discards the beats that arrive in the cycle after the flush and returns their credits. The block restores credits only for cancelled beats and sends no beat in that window.
     - test=flush; held in the design from its first RTL
   * - SR5
     - An asynchronously asserted reset changes handshake outputs inside the neighbours' setup window.
     - serious
     - Both resets are asserted synchronously to their clock at the port, with an input delay, and the paths from the reset ports to the gated outputs are timed.
     - timing: reset input delays in the functional SDC, run r05 (-198.5 ps at a 300 ps budget, now 100 ps); test=reset_core and test=reset_axi with one-cycle pulses, which found stale outputs after a short reset (fixed)
