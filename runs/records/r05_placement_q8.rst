r05: placement at QUEUE_DEPTH 8
================================

With QUEUE_DEPTH 8 and 40 chains the flow placed the design and stitched the chains (39 of 437 or 438 flops on clk_core, one of 65 on aclk, four reset synchronizer flops left off). The placed database holds 63,489 instances (63,481 standard cells and 8 macros, taps and fillers excluded), 10,207 of them buffers, against the planned 48,000 (scripts/count_instances.tcl).

The worst endpoints at SS were the outputs that rst_core_n gates directly::

    pt_out_valid (output)                 420.00  618.52 -198.52 (VIOLATED)
    l2_st_valid (output)                  470.00  602.04 -132.04 (VIOLATED)
    disp_ready (output)                   520.00  625.39 -105.39 (VIOLATED)
    me_opb_valid (output)                 620.00  719.75  -99.75 (VIOLATED)
    u_array3.issue_data[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  938.34  975.01  -36.67 (VIOLATED)
    u_counters.g_counter[0].count[17]$_SDFF_PP0_/D          940.73  951.90  -11.16 (VIOLATED)

Diagnosis
---------

- The reset enters at the north edge's centre with 300 ps of input delay, and pt_out_valid leaves at the east edge with 550 ps outside, so 120 ps remain for the inverter, the gate and about 150 um of wire. The path took 318 ps.
- Below the reset paths, the worst register paths are the write data into array 3's write register (-37 ps), which crosses from the central channel to the east pair channel, and the 32-bit counter increments (-11 ps).
- The worst hold slack (-3.3 ps) is at the macros' ce_in pin with ideal clocks, the 50 ps macro hold that the early macro clock is meant to cover.

Fix
---

- rst_core_n gets 100 ps of input delay. The core must drive it from a register at the block's north edge; the specification and the integration notes say so. The reset-gated outputs now also wait for their unit's reset copy, which a one-cycle reset pulse in the bench showed to be needed.
- The write-data and counter paths are left to the next placement with the new reset budget.

Not checked in this run: hold with a clock tree, the shift mode, and timing at the fast corner beyond the ideal-clock hold figure.
