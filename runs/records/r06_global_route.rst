r06: global route of the r05 placement
=======================================

One global route of the placed design (M2 to M7, the platform's layer adjustments, ten congestion iterations) ended with congestion after 35 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              904270        427292           47.25%             5 /  0 / 6733
    M3             1244978        672973           54.06%             0 /  6 / 89
    M4              962800        464672           48.26%             7 /  0 / 14096
    M5             1054400        395369           37.50%             1 /  5 / 101
    M6              808674        391425           48.40%            10 /  0 / 26876
    M7              825023        121423           14.72%             1 /  4 / 77
    Total          5800145       2473154           42.64%            24 / 15 / 47972
    [WARNING GRT-0115] Global routing finished with congestion.

With global-route parasitics the worst setup slack was -211.6 ps and the TNS -82.7 ns.

.. image:: ../images/r06_grt_congestion.png

The map (``runs/images/r06_grt_congestion.png``, drawn by ``scripts/draw_layout.py`` from the router's report) shows the overflow regions in red over the macro outlines. It lies over the two inner macros of each row (m1 of arrays 0 and 2, m0 of arrays 1 and 3) and in a band of the central channel between them. The outer macros, the pair channels and the west and east margins are nearly free.

Wires crossing vertical cuts, from the router's guides (all layers, by region of the cut):

=========================  =========  ===========  ===========
Cut at x (um), over        north row  central      south row
=========================  =========  ===========  ===========
69.9, array 0 m0           49         1,709        149
99.5, pair channel 0       1,263      2,289        1,518
160.8, middle gap          1,555      2,357        1,583
190.0, array 1 m0          636        3,341        771
252.0, array 1 m1          129        1,409        281
=========================  =========  ===========  ===========

Diagnosis
---------

- The placement picture (``runs/images/r05_placement.png``) shows the crossbar, the buffers and the port registers drawn into the 30 um gap between the pairs and down the middle of the central channel, while the east margin is almost empty. Each array's read and write data leave its pair channel, which faces away from the middle, and cross the inner macro to reach the gap.
- Over a macro only M5 to M7 are free, so M6 is the one horizontal layer there. At x = 190 um the north row carries 551 wires on M6 against about 500 M6 tracks that the router allows there (731 tracks less its 32% adjustment), and the pass-through shares them.
- The central channel carries 3,341 wires at x = 190 um against about 3,300 horizontal tracks after adjustment, which is the plan's own figure (DR7).

Next steps
----------

- Keep standard cells out of the middle gap inside the macro rows (hard blockage), so the crossbar sits in the central channel and the array data leave the pair channels downwards on the vertical layers.
- Move the macro rows or the crossbar east to use the empty east margin, and hold the pass-through stages in the west and east margins (regions), so the bus crosses the rows once.
- Judge the next floorplan at global placement by the same cuts before routing.

Not run: detailed routing, the clock tree and timing after it.
