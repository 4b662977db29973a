Both levels placed again from a clean build folder
==================================================

We placed both levels again from commit d03e92f in an empty build folder
(``make top-place BUILD_DIR=build/release NUM_CORES=8``), which builds the
partition, its views and then the top. Every figure equals the one of runs 005
and 006 on the same RTL, so the flow repeats exactly at a fixed thread count.

::

    [INFO FLW-0803] Partition outline 1855.00 x 926.10 um, core 1834.56 x 910.98 um.
    [INFO FLW-0810] detail_place: setup WNS 0.526 ns, TNS 0.000 ns, hold WNS -0.616 ns.
    [INFO FLW-0806] Die 3830.9 x 2596.9 um around partitions of 1855.0 x 926.1 um.
    [INFO FLW-0807] Keep-out at (2240.64, 1224.72), 150 um square.
    [INFO FLW-0810] detail_place: setup WNS 0.455 ns, TNS 0.000 ns, hold WNS -0.667 ns.

=====================  =============  =============
Stage (slow corner)    harar_part     harar_rot
=====================  =============  =============
global placement       +0.467 / 0     +0.572 / 0
resize                 -0.154 / -4.9  +0.458 / 0
legalized              -0.135 / -4.3  +0.459 / 0
setup repair           +0.526 / 0     +0.455 / 0
hold (ideal clocks)    -0.616         -0.667
=====================  =============  =============

Setup is given as WNS / TNS in ns. The partition's misses before the repair
are the reset's recovery checks (``rst_core_n`` has the 5.0 ns port budget and
is not registered inside the partition). The top's worst path after the
repair is the hist1 memory's read data into its capture flop.

=========================  ===========  ===========
Figure                     harar_part   harar_rot
=========================  ===========  ===========
cells, placed              30,851       29,659
buffers                    3,613        3,970
tie cells                  4,095        5,783
flops (all scan)           6,080        6,600
flops behind a gate        6,065        6,196
clock gates                329          280
standard-cell area (um2)   602,519      619,182
=========================  ===========  ===========

The top's figures leave out the partitions. The whole design therefore holds
4 x 30,851 + 29,659 = 153,063 placed cells, of which 22,163 are tie cells
that hold the reset pins of flops without a reset (one tie for each pin) and
18,422 are buffers. Without ties and buffers it is 112,478 cells, against the
plan's 85,000. The tie cells could be shared, which we have not done.

Not run: clock tree, hold repair, routing, global-route overflow, DRC and IR
drop.

After the scan enable change
----------------------------

Commit 9a8a861 replaced the flow SDC's four-cycle path on ``scan_en`` with a
zero input delay, so that no constraint holds a multicycle path, and moved
three declarations for Icarus. We placed both levels again from an empty
folder (``BUILD_DIR=build/release2``). The enable's tree now has one period
instead of four, which costs some slack, and the outline moved by 0.5 um with
the measured area:

=====================  =============  =============
Stage (slow corner)    harar_part     harar_rot
=====================  =============  =============
global placement       +0.393 / 0     +0.116 / 0
legalized              +0.396 / 0     +0.025 / 0
setup repair           +0.379 / 0     +0.044 / 0
hold (ideal clocks)    -0.619         -0.667
cells, placed          30,942         29,683
=====================  =============  =============

The partition outline is 1,854.5 x 926.1 um at 52.1% planned utilization. The
top's worst paths are the recovery checks from its reset copies
(``region_reset_copy[1]_reg``) into the framer's registers. These are the
figures that the README gives.
