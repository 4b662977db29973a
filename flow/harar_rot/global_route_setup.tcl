# LAYER ADJUSTMENTS
# With the placement's adjustments the first global route overflowed by 155 in about
# 140 gcells, nearly all horizontal and short by one or two tracks, where the nets
# that detour around the keep-out meet the coefficient memory's pins and the framer.
# Metal3 at 0.3 left 61, and Metal3 at 0.2 with Metal5 at 0.1 left one, where the
# ring's inputs cross the coefficient memory between its Metal5 straps. With that
# memory moved below the band's edge and west of the keep-out (macros.tcl), Metal5
# needs no reduction and the trial route left no overflow. The
# horizontal layers give up less of their capacity here than at placement, which
# keeps them out of the placer's density estimate.
# The build with the top's unit clock gates placed 17% more cell area at the east
# end of the band (2,561 hold buffers after the tree, against 2,232 in the routed
# top of run 018), and the global route kept about 500 of overflow there after
# three rounds of 30 iterations, vertical and horizontal alike. Metal2 at 0.5 and
# Metal3 at 0.1 left an overflow of 3 there after four rounds (2 on Metal4, 1 on
# Metal5), and Metal3 at 0.05 with Metal4 at 0.1 give that corridor the rest.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# PARTITION DIODES
source $::env(LEVEL_DIR)/partition_diodes.tcl
