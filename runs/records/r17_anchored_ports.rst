r17: port registers anchored before global placement
====================================================

In r15 and r16 the port cells were moved after global placement, but the placer had already built the crossbar's
last gates around their old places at the die edge. The gate that merges the east column's partial of the operand A
bus stayed in the pair channel of array 2, next to the A port registers, and the partial still ran from the pair
channel of array 3 along the south row over the macros on M6::

    net20905: L:OR2x2_ASAP7_75t_L@(104,10) D:BUFx3_ASAP7_75t_R@(213,11)
    net20909: L:OR2x2_ASAP7_75t_L@(106,23) D:BUFx5_ASAP7_75t_R@(214,24)

Fix: before global placement the register of every north and south pin outside the gap is placed on its macro row's
inner edge at the pin's x, in eight staggered rows, and locked (``flow/pre_global_place.tcl``). After global
placement the registers are released and the port buffers and inverters between pin and register are moved next to
them (``flow/post_global_place.tcl``)::

    [INFO FLW-0940] Port cells (anchor): 2529 registers locked, 0 released and 0 buffers moved ...
    [INFO FLW-0940] Port cells (release): 0 registers locked, 2529 released and 4130 buffers moved ...

Global route of the placement alone, outside the flow, with the flow's adjustments (M5 to M7 at 0.10) and three
congestion iterations:

==========================  ===========  ============  ===========
                            r15          r16           r17
==========================  ===========  ============  ===========
GPL weighted congestion     1.2966       1.2966        1.2784
Total overflow              7,080        6,968         3,812
==========================  ===========  ============  ===========

Clock tree and repair
---------------------

The tree of r16 with the branch balance::

    [INFO FLW-0960] Branch balance round 6: 23 branches more than 10.0 ps ahead of 552.9 ps got buffers.
    [INFO FLW-0961] 8 macros against 554.1 ps: 0 got buffers.
    [INFO RSZ-0094] Found 573 endpoints with setup violations.
    [INFO RSZ-0046] Found 5815 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14439 hold buffers.

Clock arrival at SS with placement parasitics (``scripts/check_clock_arrival.tcl``)::

    clock     corner registers      min     mean      max     skew
    clk_core  SS         17159    454.0    517.0    546.6     92.6
    aclk      SS            67    237.8    525.2    538.3    300.5

16 port registers lie outside the 30 ps window. aclk's 237.8 ps is its reset synchronizer's second flop, which is not
a scan flop and stays on aclk's root. The macros' clock pins arrive at 524.0 to 581.6 ps, at about the registers'
mean rather than 50 ps ahead of it: the balance only delays, and no macro was early enough to get a buffer.

Global route
------------

The flow's own stage, three congestion iterations, after the tree and the hold buffers::

    M2              913789        387058           42.36%             3 /  0 / 297
    M4              963988        459995           47.72%             5 /  0 / 374
    M6             1052869        572147           54.34%             9 /  0 / 6766
    Total          6457862       2671605           41.37%            18 /  9 / 7475

86,828 instances. Setup with global-route parasitics in the flow's view was -71.4 ps (TNS -2.4 ns), at a clock
gate's enable (``u_operand_ports.a_credit_ok`` to ``u_array2.u_gate_issue``); r15 was at -119.6 ps and -29.6 ns.

The overflow map (``runs/images/r17_grt_congestion.png``) shows what is left in vertical stripes over the macros,
about 5.4 um apart: the columns of stacked vias from the macros' M5 straps to M8, whose landings on M6 take
horizontal tracks where the pass-through and the port buses cross the macro rows.

.. image:: ../images/r17_grt_congestion.png

Detailed route, fill and GDS
----------------------------

The first detailed-route iteration took about 25 minutes on 14 threads. With ten iterations the pass would not have
fitted, so the bound was set to 3 (the router runs iterations 0 to 3). The route ran at 14 threads, and its result
has not been repeated at the flow's 8::

    [INFO DRT-0199]   Number of violations = 87871.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 21852.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 15753.     (iteration 3)

Fill and GDS followed. The final database holds 81,523 placed instances (``scripts/count_instances.tcl``), 53.1% of
the core with taps and 0% SLVT (``scripts/check_cells.tcl``). The layout picture is drawn from the GDS by
``scripts/draw_gds.py`` (``runs/images/r17_routed.png``).

Sign-off
--------

The whole run (``signoff run signoff/kewanee_trf.toml --record``) was started on the r17 database in both modes.
After about 30 minutes it had reported every check but routing, clocks, sdc, constrained, exceptions, goals and
record, whose timing audits and routing tiles were still running when the run was stopped; so no verdict and
no ``runs/signoff.csv`` came from it. What it found, with the pending list rewritten from it:

- equiv: 3 outputs (``l2_st_data[24]``, ``[29]``, ``[52]``), 4 registers (``stored_data[437]`` of the four load
  buffer entries) and 2 macro inputs (``wd_in[102]`` of array 0) differ from the synthesized netlist, and the bench
  fails on the final netlist in every run. Tracing ``l2_st_data[24]`` back showed its inverter driven through
  ``wire25419``, whose input is ``u_arbiter.load_select_slice[26]``: the scan restitch after the tree had moved the
  first buffer on the old chain tail to the new tail flop, and repair had buffered that tail flop's output for its
  functional loads and scan_out together. Commit 254f750 gives each scan_out a buffer of its own and moves no old
  buffer; run again on the r17 tree, it left all 131,304 functional input pins on their drivers. Because the
  power-virus bench fails on this netlist, power and IR were not measured.
- slack, with extracted parasitics: setup -101.6 ps at SS, TNS -7.7 ns over 351 endpoints. The worst paths end at
  clock gate enables, launched from the ungated branch, which the balance delayed to 639 ps while the gate's clock
  pin arrives at 394 ps::

      u_operand_ports.a_credit_ok$_SDFF_PN1_/CLK    0.6389
      u_array1.u_gate_issue.u_icg/ENA               1.4289   data arrival time
      u_array1.u_gate_issue.u_icg/CLK               1.3935
                                                    -0.1016  slack (VIOLATED)

  Hold: -34.9 ps at SS and -65.2 ps at FF (1,328 endpoints), on scan inputs such as
  ``u_counters.g_counter[6].count[7]`` to ``u_store_port.g_entry[3].stored_data[228]/SI``.
- lvs: 331 shorts traced in the GDS, VDD to VSS among them, from the router's unrepaired violations.
- drc: 18 of 21 deck items fail, mostly M6 spacing and width over the macro rows (M6.S.2 140, M6.AUX.3 104, M6.S.1
  78, M6.W.2 72 markers as reported).
- crossings: rst_core_n also reaches clock gate enables and ``u_load_port.row_event``, since the reset port gates
  the handshakes and is timed as data.
- structure: 2 constant outputs and 41 unread inputs of the AXI4-Lite slave are not yet listed under ``[[allow]]``.
- electrical: 1,336 pins over the slew limit at SS (scan inputs of the store entries, up to 1.017 ns).
- Passed: design, bench, coverage, mutants, size, placement, grid, macros, antenna (the kit has no antenna rules),
  parasitics and corners, whose pending rows are removed.

The project's own checks on the final netlist: the scan shift simulation passes through all 40 chains, the reset
simulation passes, the clock arrival check fails on 16 port registers at SS and 6 at FF.

Not run: the IR map (no sign-off voltage files), and the detailed route and sign-off at the fixed restitch.
