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
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.0

# PARTITION DIODES
source $::env(LEVEL_DIR)/partition_diodes.tcl
