# LAYER ADJUSTMENTS
# The first global route overflowed by 155 in about 140 gcells, nearly all of them
# horizontal and short by one or two tracks, around the keep-out and the framer
# east of it. Metal3 gives up less of its capacity here than at placement, which
# keeps its lower adjustment out of the placer's density estimate.
set_global_routing_layer_adjustment Metal3 0.3

# PARTITION DIODES
source $::env(LEVEL_DIR)/partition_diodes.tcl
