A second make signoff from an empty folder, and the keep-out's corner (commit 2aacf96)
======================================================================================

``make signoff`` was called once, at 02:59 UTC, in a fresh clone of commit
2aacf96 with an empty build folder, at the Makefile's default thread counts
(``PART_CORES=14 TOP_CORES=10 ROUTE_CORES=11 CHECK_CORES=4 SIGNOFF_CORES=14
POWER_CORES=6 MEMORY_CORES=12 FLAT_TIMING_CORES=2``). Against run 026 its
only flow change is the top's global route, which repairs setup only
(a724d52). Its detailed routing of the top stalled at the keep-out's
north-west corner, as described below, and with the ECO stage and the top's
sign-off still ahead the call could not end within the session. It was held
to one core at about 06:25, so that scratch trials of a fix could run beside
it, and stopped at 07:26 in the fourteenth iteration of the first pass, with
20 violations left.

The machine ran slower than in run 026 for the same work. The partition's
stages repeat exactly (the same databases and figures), so their CPU times
compare directly:

================================  ==============  ==============
Partition stage, CPU time         run 026         this run
================================  ==============  ==============
global placement                  1,122 s         1,313 s
global route                      1,442 s         1,913 s
detailed route                    12,965 s        18,215 s
finishing (6_1_fill)              2,031 s         2,991 s
top synthesis (one thread)        52 s            108 s
================================  ==============  ==============

Partition
---------

The partition reached its views at 03:56, 57 minutes from the start at 14
threads (run 026: 40), with run 024's figures::

    [INFO FLW-0831] final slow: setup WNS 0.404 ns, TNS 0.000 ns, hold WNS 0.144 ns, TNS 0.000 ns.

Its whole sign-off ran beside the top's build at 4 threads and passed in 68
minutes (run 026: 44)::

    SIGNOFF PASS harar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no locked limits beside it, so the lock check was not
applicable in this call. The idle and partial power runs followed (0.458 mW
and 5.273 mW, the same as run 026).

Top to detailed routing
-----------------------

The top's synthesis started at 03:56, the tree step ended at 04:16 (run 026:
12 minutes), and global routing, with setup repair only, took 28 min 49 s
(run 026: 60 min 28 s, of which 41 in the hold repair). The figures equal the
scratch trial of run 026 on the same tree-step database::

    [INFO FLW-0831] global_route slow: setup WNS -0.317 ns, TNS -2.531 ns, hold WNS -0.359 ns, TNS -2.693 ns.
    [INFO FLW-0831] route_hold slow: setup WNS -0.317 ns, TNS -2.671 ns, hold WNS 0.071 ns, TNS 0.000 ns.
    [INFO FLW-0831] route_hold fast: setup WNS 2.510 ns, TNS 0.000 ns, hold WNS -0.018 ns, TNS -0.018 ns.

The hold repair at the start of detailed routing took 49 s for 594
endpoints. Its antenna repair inserted 31 jumpers for 24 nets (3 jumpers in
run 025 and run 026, where the hold buffers were already routed at global
route).

Detailed routing
----------------

Detailed routing started at 04:47. Its first pass reached 89 violations at
its eighth iteration. Its ninth, a guide-tile iteration, then ran on one
thread for 37 minutes (06:03 to 06:40), and its tenth for 12. The router's
iterations in the three builds, as violations left and minutes taken
(``o`` optimization, ``g`` guide-tile, ``s`` stubborn-tile iteration):

=========  ==================================================================
Run        Iterations (violations left / minutes)
=========  ==================================================================
025, 1st   5o 151/6, 6o 104/3, 7o 84/2, 8g 44/11, 9g-12g 31/0, 13s 3/4, 16s 0/1
025, 2nd   3o 89/3, 4g 28/17, 5g 27/8, 6g 27/7, 7s 2/3, 10g 0/0
026, 1st   5o 85/1, 6g-9g 60/3, 10g 37/1, 13s 2/6, 16s 0/1
026, 2nd   4o 84/3, 5g 38/112, 6g 35/63, then stopped with the session
027, 1st   5o 237/6, 6o 196/5, 7o 188/9, 8o 89/4, 9g 78/37, 10g 27/12, 13g 20/0
=========  ==================================================================

The router writes its violations every fifth iteration, and each pass
overwrites the last pass's files, so two of these reports survive with a
stall behind them. By 100 um square:

==========================================  ====================  ====================
Square (lower-left corner, um)              026, 2nd pass, 5g     027, 1st pass, 5o
==========================================  ====================  ====================
(2200, 1400), keep-out's north-west corner  17                    117
(2200, 1300), keep-out's west edge          9                     21
elsewhere                                   12                    99
total                                       38                    237
==========================================  ====================  ====================

The keep-out's Metal1 to Metal5 obstruction spans (2269.44, 1239.84) to
(2419.44, 1389.84). The shorts lie on Metal3 to Metal5 between y = 1389.6
and 1396.2, in the gcell row just above it, and on Metal4 along its west
edge. The nets there are of two kinds:

- The history read-out multiplexer of the framer (``u_framer.block_word_data``,
  64 bits from four history units) sits on the keep-out's north edge, with its
  registers (``u_framer.block_entry``) north of it. Each bit takes two inputs
  from the west history units, driven from x = 1,190 to 1,340 um about 1,000
  um away, and two from the east ones at about x = 2,800 um.
- Buses of the middle row between its east and west ends that lie at the
  keep-out's height (for example ``net14687`` from x = 3,355 to 2,182 um at y
  = 1,383 um) and must detour round it.

The route guides put both on the gcell rows above the keep-out. At x = 2,300
um the gcell (7.2 um square) just above the keep-out holds the guides of 14
nets on Metal3 and 14 on Metal5, and the four gcells above it 11 to 23 on
Metal3 and 16 to 18 on Metal5, against 17 tracks per layer in a gcell (0.42
um pitch). The global route counts Metal3 at 95% and Metal5 at 100% of their
tracks in the top (layer adjustments of 0.05 and 0), so it filled these rows
to nearly their last tracks while the first cell rows above the keep-out also
need them for pin access. The cell density
there is moderate (14% to 56% per 20 um square), so the cause is the route's
use of the edge, not crowding of cells. The guides of run 025 in the
corner's 80 x 40 um are within two per layer of this run's (286 nets cross
it in both), and its slowest guide-tile iteration took 17 minutes, so the
corner is marginal in every build and how long the router works there varies
from build to build.

Trials
------

Scratch trials on this call's databases, at 7 threads each:

- R: the top's global route with the gcells within 21.6 um (three gcells) of
  the keep-out's edges counted at half capacity
  (``set_global_routing_region_adjustment``), on this call's tree-step
  database. Over the whole keep-out with its ring, the adjustment wrapped the
  capacity of blocked gcells round to 65,530 on Metal2 and Metal4
  (GRT-0114), so the derated resources of Metal4 came out 9.8% above its
  tracks. Single-thread probes of the resource analysis alone showed the
  same wrap on the vertical layers with strips that stop at the keep-out,
  and with strips one gcell away from it, and none on Metal3 and Metal5. With
  strips on the horizontal layers only, the global route ended after its 60
  extra iterations with an overflow of 26 (8 horizontal and 5 vertical at
  most in one gcell), nearly all between the coefficient memory's south-east
  corner (2,239.36, 1,435.84) and the keep-out's north-west corner, and 5.7%
  more wire (6.13 m against 5.80 m). The west buses reach the framer over
  the keep-out only through that gap of about 46 um, so halving the edges
  there leaves them no way round. The trial was dropped.
- RH: the keep-out's placement halo widened from 4 um to 11.34 um (three
  rows), so that no cell stands in the rows where the detours turn and the
  first rows of the framer's multiplexer keep their tracks, from the
  floorplan on. The placement came out different throughout (detailed
  placement at +0.346 ns against +0.082 ns, the global route's wire 5.25 m
  against 5.80 m, no overflow), but the guides at the corner hardly changed
  (13 and 14 nets in the gcell above the keep-out at x = 2,300 um), and the global route ended at -1.143 ns on
  one endpoint: ``smp_data[23]_reg`` to ``u_part2/smp_data[7]``, a wire of
  1.3 pF behind one ``buf_16`` with 12.4 ns of slew at the partition pin,
  which neither the design repair nor the setup repair at global route
  buffered.
- C: the same halo, and the coefficient memory 100 um west of the keep-out in
  place of 30 um (its west end 240 um from hist0), which widens the gap that
  the west buses take, from the floorplan on. Its tree step ended at +0.345
  ns, and its first global route had no overflow, but the incremental route
  after the design repair (96 buffers, one cell moved 215 um by the
  legalizer) ended with congestion (GRT-0116), which stops the flow. The
  report names no gcell, and the trial was not taken further.

- R2: as R, with one gcell (7.2 um) along each edge at 70% on Metal3 and
  Metal5, on this call's tree-step database. The global route removed its
  overflow in extra iterations and took 52 minutes at 7 threads (this call:
  29 at 10), ending at -0.303 ns and -4.929 ns of total slack (this call:
  -0.317 ns and -2.531 ns).

RH's detailed routing at 7 threads, as in the table above:

=========  ==================================================================
Run        Iterations (violations left / minutes)
=========  ==================================================================
RH, 1st    5o 155/2, 9o 96/4, 10g 66/1, 12g 63/0, 13s 26/24, 17o 22/3, 18g 4/1, 25o 0/0
=========  ==================================================================

Its report after the fifth iteration had no violation at the keep-out's
north-west corner, but 15 in the square at its south-west corner and 33 at
the west end of hist3, and its stubborn-tile iteration then took 24 minutes
and 13 GB. After the tenth iteration, 13 of its 66 violations lay between
x = 2,211 and 2,225 um and y = 1,205 and 1,217 um, south-west of the
keep-out: Metal2 shorts with VDD and with the clock net
``clknet_0__14064_``. Its first pass took about 110 minutes at 7
threads and left 179 antenna violations, which took 319 diodes; the trial
was stopped as its second pass began. The hot spot moves with the placement
from one corner of the keep-out to another, so the halo alone does not
remove it. Why the
router meets VDD on Metal2 there was not found.

Rail vias under the TopMetal2 straps
------------------------------------

Both hot spots lie beside the top's TopMetal2 straps (10 um wide, one every
38.48 um, VDD and VSS in turn). The grid joins every Metal1 rail to the strap
above it with a stack the strap's full width: a 1 x 24 cut array, 9.63 um
wide on Metal2 and Metal4 and 9.02 um on Metal5, every 3.78 um along the
strap. About 20 vertical tracks per layer are closed under each strap, a
quarter of the band's width. In this call the VSS strap at x = 2,247 to
2,257 um and the VDD strap at x = 2,286 to 2,296 um stand over the keep-out's
north-west corner, with the Metal4 shorts in the 12 um between the VSS strap
and the keep-out and the Metal5 shorts 2 um west of the VDD strap. In RH the
Metal2 shorts with VDD lie under the VDD strap at x = 2,209 to 2,219 um,
beside the keep-out's south-west corner.

The grid now limits those stacks to four cuts (``add_pdn_connect ...
-max_columns 4`` in ``pdn.tcl``). On the grid rebuilt from this call's
floorplan, the stacks are 1.43 um wide on Metal2 to Metal4 and 3.14 um on
Metal5, and the via from TopMetal1 to TopMetal2 keeps the strap's width. At
the LEF's cut resistances a stack is about 22 ohm against 4 ohm; at a few
microamperes per joint the drop is about 0.1 mV. Trial P rebuilt the top with this grid from this call's floorplan (placement
at 7 threads, the tree step and global route at 14):

==================================  ===================  ===================
Top                                 this call            P
==================================  ===================  ===================
Metal2 / Metal4 tracks (GRT)        545,129 / 549,311    648,974 / 653,156
detailed placement, setup WNS       +0.082 ns            +0.350 ns
tree step, setup WNS (slow)         +0.291 ns            +0.402 ns
setup endpoints at global route     289                  57
global route's wire                 5.80 m               4.92 m
usage Metal2 / Metal4               46.4% / 21.8%        36.1% / 9.7%
overflow                            0                    0
after global route, setup WNS       -0.317 ns            +0.170 ns
global-route stage                  29 min (10 threads)  8 min (14 threads)
cell area after global route        704,132 um2          686,772 um2
==================================  ===================  ===================

The placement differs throughout, so not every difference is the grid's, but
the routing resources of Metal2 and Metal4 grew by 19% and the global route
ended with no setup violation. Its detailed routing started at 09:57 at 14
threads. The hold repair ahead of it (654 endpoints) left +0.026 ns of setup
and -0.021 ns of hold at the fast corner (this call: -0.018 ns). Its first three
iterations left 33,154, 8,694 and 7,929 violations in 12, 9 and 9 minutes
(this call: 40,211, 11,840 and 11,232 in 12, 9 and 9 minutes at 11 threads).
It was stopped at 10:38 in its fourth iteration, so whether the late
iterations stay short was not seen. The ECO stage and the
sign-off have not run on it.

What is open
------------

- The top's detailed routing spends from minutes to hours at one corner of
  the keep-out, depending on the placement, and the whole call needs it to
  be short. Neither a wider halo nor a lighter global route at the edges was
  shown to fix it, and the flow keeps neither. The narrower rail vias are in
  the flow, and the next whole call is their test.
- In RH a 3.7 mm net from the sample registers to a partition input kept 12.4
  ns of slew at the partition pin through the design repair, which suggests
  that the repair at global route does not see the partition pins' slew
  limit. It did not occur in this call's placement, and it was not checked
  in the ECO stage.
- Trials R2 and RH were stopped before they ended; what they showed up to
  then is above.

CI
--

CI (``.ci/run``) passed all 12 steps at 2aacf96 in a fresh clone with no
HOME, at 4 threads, in 1,731 seconds, beside this call's detailed routing.
