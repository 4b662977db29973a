Top: placement with the partition's views
=========================================

This run placed ``harar_rot`` around the four partitions of run 005, read as
their abstract LEF and placed Liberty views, with the five top memories, the
keep-out, the ports and the grid of run 002 and the crossing constraints of
run 003. It meets the placement target.

::

    [INFO FLW-0806] Die 3830.9 x 2596.9 um around partitions of 1855.0 x 926.1 um.
    [INFO FLW-0807] Keep-out at (2240.64, 1224.72), 150 um square.
    [INFO FLW-0822] Stitched 6600 scan flops into 4 chains.
    [INFO FLW-0810] legalized: setup WNS 0.459 ns, TNS 0.000 ns, hold WNS -0.674 ns.
    [INFO FLW-0810] detail_place: setup WNS 0.455 ns, TNS 0.000 ns, hold WNS -0.667 ns.

==================================  ===============  ===============
Figure                              synthesis        placed
==================================  ===============  ===============
cells (partitions aside)            21,138           29,659
buffers                             1,230            3,970
tie cells                           2                5,783
cells without buffers               19,908           25,689
logic cells (no flops, gates)       13,026           13,026
flops, all scan                     6,600            6,600
flops behind a clock gate           6,196            6,196
clock gates                         280              280
standard-cell area (um2)            553,075          619,182
==================================  ===============  ===============

Counted over both levels, 30,456 of 30,920 flops (98.5%) are behind a clock
gate. The chains hold 2,921 and 2,921 flops on ``clk_core``, 274 on
``clk_samp`` and 484 on ``clk_ring``.

========================  =========  =========  =========
Stage                     WNS (ns)   TNS (ns)   hold (ns)
========================  =========  =========  =========
global placement          +0.572     0          -0.668
resize                    +0.458     0          -0.668
legalized                 +0.459     0          -0.674
setup repair, legalized   +0.455     0          -0.667
========================  =========  =========  =========

The two runs before this one, on earlier RTL, show what the repair after
legalization is for. In both, every path worse than -0.43 ns was a recovery
check on the core reset's tree:

======================================  ============  ============
Run                                     legalized     after repair
======================================  ============  ============
tree from ``u_core_reset_sync``         -0.790 ns     -0.004 ns
tree from ``top_reset_copy_reg``        -1.001 ns     +0.064 ns
======================================  ============  ============

In the first of them an ``o21ai_1`` drove the tree's root at a 10.97 ns slew,
and the repair took 20 s. The flow now runs the repair after every detailed
placement.

The floorplan check passes on the top (31,126 items): partitions in their
quarters and orientations with 40 um channels, the five memories in their
rows at least 150 um apart with pins facing the middle row, the keep-out in
the middle row east of centre with no cell and no Metal1 to Metal5 shape, the
ports on their sides and windows, five supply taps per rail on each of the
north and south edges, and the four chains. The sign-off command's early run
passes lock, sdc, constrained and exceptions in all three modes.

Hold is with ideal clocks and was not repaired. The timing at this level
rests on the partitions' placed views with ideal clocks. Clock tree, routing,
IR drop and DRC were not run.
