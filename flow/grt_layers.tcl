# UPPER LAYER ADJUSTMENT
# M5 to M7 carry the buses across the macro rows and the central channel, with no cell pins to reach, so they
# lose less of their tracks to the router's adjustment than the stock 0.25 of every layer. Over a macro M6 is the
# one horizontal layer, and at 0.25 the pass-through and the crossbar overflowed it there (run r15).
set_global_routing_layer_adjustment M5-M7 0.10
