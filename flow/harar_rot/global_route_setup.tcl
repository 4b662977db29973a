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
# On the top of run 025 that call took 62 of the stage's 72 minutes: setup went
# from -1.255 to -0.284 ns in its first 154 iterations and to -0.251 ns after 950,
# with 43 of 289 endpoints left; hold then reached -0.021 ns below its margin by
# iteration 50 and its total -0.058 ns by 90, and cycled on one scan input until
# iteration 610. A trial with the total-slack phase left out reached -0.292 ns with
# 46 endpoints left, within 10 minutes. The detailed-route stage repairs hold again
# on the final global routes (route_hold.tcl), and the ECO stage repairs both on
# sign-off's extraction of the routed top. Here setup is therefore repaired on the
# worst path of each endpoint only (535 s in run 026, ending at -0.292 ns with 46
# endpoints left). Hold repair is asked for at most 100 iterations, but this
# OpenROAD does not bound hold repair by -max_iterations: in run 026 it went on
# past iteration 100 as before. ORFS calls this procedure once, after
# repair_design, in this session only.
proc ::repair_timing_helper { args } {
  set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
  log_cmd repair_timing -setup {*}$margins -repair_tns 0 -verbose
  log_cmd repair_timing -hold {*}$margins -max_iterations 100 -verbose
}
