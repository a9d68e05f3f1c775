r16: clock branches balanced after the tree
===========================================

The r15 tree spread clk_core's registers over 143 ps at SS. Each 512-bit register group behind one clock gate was
tight (about 20 to 40 ps), but the groups' means lay about 70 ps apart, and the largest port groups sat about 67 ps
ahead of the mean, so 1,627 port registers broke the 30 ps window and hold repair took 15,880 buffers.

``flow/cts_balance.tcl`` runs after the tree, ahead of the scan reorder and timing repair. It groups the registers by
the clock gate (or the ungated branch buffer) at the root of their branch, and in up to six rounds gives every branch
more than 10 ps ahead of clk_core's mean about one clock buffer for every 30 ps it is ahead. aclk's branches take
clk_core's mean as their target, and each macro's clock pin is then brought to 50 ps ahead of the final mean.

The r16 run is the r15 flow with the port cells of every north and south pin moved after global placement
(``flow/place_ports.tcl`` in its second form) and the balance added::

    [INFO FLW-0960] Branch balance round 1: 25 branches more than 10.0 ps ahead of 494.2 ps got buffers.
    [INFO FLW-0960] Branch balance round 6: 23 branches more than 10.0 ps ahead of 524.4 ps got buffers.
    [INFO FLW-0961] 8 macros against 525.7 ps: 1 got buffers.

======================================  ==========  ==========
                                        r15         r16
======================================  ==========  ==========
clk_core registers at SS (ps)           392 to 534  446 to 556
clk_core mean and spread (ps)           461.9, 143  490.3, 110
aclk mean (ps)                          241.3       500.3
port registers outside 30 ps            1,627       27
setup endpoints before repair           612         391
hold endpoints before repair            6,993       6,176
hold buffers                            15,880      11,731
======================================  ==========  ==========

The 27 port registers left outside the window are ungated control registers of the handshakes (up to +65.7 ps,
``u_load_port.row_event``) on the ungated branch, whose own tree spreads over about 110 ps, and aclk's reset
synchronizer flop (-262.5 ps), which is not a scan flop and so stays on aclk's root. Moving the port cells only after
global placement left the routing as it was (6,968 against 7,080 overflow on the placement alone), which led to r17.
The r16 database was not routed.
