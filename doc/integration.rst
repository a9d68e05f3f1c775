Integration notes
=================

These notes are for the owner of the level that places kewanee_trf. The ports and protocols are in the interface note. The block is not signed off yet, so the views below are not delivered yet (see the README).

Placement and supply
--------------------

- The outline is 312.12 by 156.06 um, with the core inset 1.08 um on every side. Pins are on the north edge (clocks, resets, dispatch, retire and flush, both L2 ports, AXI4-Lite, test), the south edge (matrix engine) and the west and east edges (pass-through in and out), in bit order along each edge.
- Supply comes only from the VDD and VSS bumps on the 50 um grid, centred at (25 + 50 i, 25 + 50 j) um from the block's origin, VDD in even columns and VSS in odd ones. Each bump lands on a 20 by 20 um M9 area of its rail inside the block. M8 and M9 carry power only, and no signal of the block uses them.
- The block's share of the static drop limit is the whole 2.4% at sign-off power, because it is placed straight under the bumps. A level above that adds its own drop must give the block a smaller share.

Clocks and resets
-----------------

- aclk must be clk_core divided by two, with rising edges aligned at the block's pins. The two are timed as related clocks.
- rst_core_n is asserted and released on a clk_core edge and must reach the pin within 100 ps of the clock, so it must come from a register at the block's north edge. aresetn has 500 ps on aclk. Both gate handshake outputs directly.
- The core's load unit cancels its outstanding tile loads at rst_core_n, and the L2 delivers no row of them after the reset.

Neighbour rules
---------------

- The core dispatches only while disp_ready is high, retires an operation only after it is complete, and sends the first L2 row of a load no earlier than the cycle after the load's dispatch handshake.
- The matrix engine returns operand credits after taking a beat out of its buffer, discards the beats that arrive in the cycle after rob_flush, offers no result row of squashed work after the second cycle after it, and spends result credits only as it holds them.
- L2 discards store rows of unretired stores accepted through the cycle after rob_flush, and reuses a load tag only after all 16 rows of the earlier load have transferred.

Test
----

- scan_en and test_mode are 1 in shift mode, with both clocks at 10 ns. There are 40 chains of at most 440 flops: 39 hold the clk_core flops and one the aclk flops. The chain list is written by the flow to its report folder (scan_chains.txt).
- The four reset synchronizer flops are not on a chain.
