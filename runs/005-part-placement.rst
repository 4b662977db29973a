Partition: placement of the current RTL
=======================================

This run took ``harar_part`` (LAGS = 12) from the RTL through synthesis with
clock gates and scan flops, the outline from the measured area, ports,
memories, grid, timing-driven placement, stitched chains and one setup repair
after legalization, and then wrote the views that the top places. It meets
the placement target.

::

    [INFO FLW-0803] Partition outline 1855.00 x 926.10 um, core 1834.56 x 910.98 um.
    [INFO FLW-0822] Stitched 6080 scan flops into 4 chains.
    [INFO FLW-0810] legalized: setup WNS -0.135 ns, TNS -4.327 ns, hold WNS -0.639 ns.
    [INFO FLW-0810] detail_place: setup WNS 0.526 ns, TNS 0.000 ns, hold WNS -0.616 ns.

==================================  ===============  ===============
Figure                              synthesis        placed
==================================  ===============  ===============
cells                               24,986           30,851
buffers                             1,833            3,613
tie cells                           2                4,095
cells without buffers               23,153           27,238
logic cells (no flops, gates)       16,742           16,734
flops, all scan                     6,080            6,080
flops behind a clock gate           6,065            6,065
clock gates                         329              329
standard-cell area (um2)            559,937          602,519
memory area (um2)                   243,283          243,283
==================================  ===============  ===============

============================  =====================
Figure                        Value
============================  =====================
outline                       1,855.00 x 926.10 um
planned utilization           52.1%
utilization, placed           50.6%
strap pitch                   75.80 um (25 pitches)
chain lengths                 1,520, 1,520, 1,521, 1,519
setup WNS / TNS (slow)        +0.526 ns / 0
hold WNS (ideal clocks)       -0.616 ns
============================  =====================

The worst path is the reset: ``rst_core_n`` is not registered inside the
partition, and its tree to every flop takes 2.4 ns after the 5.0 ns port
budget. Data inputs reach their flops within 0.8 ns and outputs leave 1.2 ns
after the clock. The tie cells hold the reset pins of the 3,901 flops that
have no reset in the RTL, and the memories' tied BIST inputs, one tie for
each pin. The worst hold paths end at the memories, whose hold time at the
slow corner is about 0.93 ns, so every memory input will need hold buffers
after the clock tree.

The floorplan check passes (32,194 items), and fails as it must on the two
bad inputs in ``tests/cases/floorplan``::

    FAIL: planned utilization 52.1% is not 60% within 1 point
    FAIL: the lag memory is not on the outer (north) core edge

The sign-off command's early run on ``3_place.odb`` passes lock, sdc,
constrained and exceptions in all three modes once the configuration gives
the partition's port budgets (5.0 ns in func and mbist, 16 ns in shift, driver
``sg13g2_buf_4``, 10 fF); without them the sdc check fails on every port.
Clock tree, routing, IR drop and DRC were not run.
