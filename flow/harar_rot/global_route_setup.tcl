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

# TIMING REPAIR AT GLOBAL ROUTE
# The flow repairs setup and hold here in one call over every violating endpoint.
# On the top of run 025 that call took 62 of the stage's 72 minutes. Run 026
# repaired setup on the worst path of each endpoint only, without the flow's
# total-slack phase: 535 s, ending at -0.292 ns with 46 endpoints left, against
# -0.251 ns and 43 with it. Its hold repair then took 2,466 s in this session:
# it reached its last figures (-0.021 ns worst, -0.058 ns total) by iteration 80
# and then cycled on one scan input until about iteration 596; neither
# -max_iterations nor -max_passes bounds it. The same repair of the same 596
# endpoints, from the same -0.363 ns, took 32 s in a fresh session on the
# database saved after the setup repair. Hold is therefore left to the fresh
# session of the detailed-route stage (route_hold.tcl), which repairs it on the
# final global routes after antenna repair, and the ECO stage repairs both on
# sign-off's extraction of the routed top. ORFS calls this procedure once, after
# repair_design, in this session only.
proc ::repair_timing_helper { args } {
  set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
  log_cmd repair_timing -setup {*}$margins -repair_tns 0 -verbose
}
