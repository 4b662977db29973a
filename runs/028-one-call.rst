A third make signoff from an empty folder, with four-cut rail vias (commit 3f73ba9)
===================================================================================

``make signoff`` was called once, at 11:06 UTC, in a fresh clone of commit
3f73ba9 with an empty build folder, at the Makefile's default thread counts
(``PART_CORES=14 TOP_CORES=10 ROUTE_CORES=11 CHECK_CORES=4 SIGNOFF_CORES=14
POWER_CORES=6 MEMORY_CORES=12 FLAT_TIMING_CORES=2``). The clone stood beside
the project's locked limits, so the sign-off command compared them (check
``lock``). Against run 027 (2aacf96) the only flow change is the top's grid:
the rail vias under the TopMetal2 straps are limited to four cuts (33703ac).
It was not stopped or resumed, and it ended at 18:08:35 after 7 h 2 min,
with SIGNOFF PASS at ``harar_part``, SIGNOFF FAIL at ``harar_rot`` (clocks,
record) and every own check passing.

The machine ran at about run 027's speed, slower than in run 026: the
partition's detailed routing took 29 min 32 s against 19 min 55 s in run 026
for the same database.

Partition
---------

The partition reached its views at 12:08, 62 minutes from the start at 14
threads (placement 9 min, tree 3.5 min, global route 6 min, detailed route
29.5 min, slew ECO 6 min, final report 3 min), with run 024's figures, as the
flow repeats exactly::

    [INFO FLW-0831] final slow: setup WNS 0.404 ns, TNS 0.000 ns, hold WNS 0.144 ns, TNS 0.000 ns.

Its whole sign-off ran beside the top's build at 4 threads and passed in 76
minutes (4,542 s), this time with the locked limits compared::

    SIGNOFF PASS harar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its idle and partial power runs followed (0.458 mW and 5.273 mW, as in runs
026 and 027); the lane ended at 13:34.

Top to detailed routing
-----------------------

The top's synthesis started at 12:07; placement ended at 12:20, the tree step
at 12:24 and global routing (8 min at 10 threads) at 12:32. The figures equal
scratch trial P of run 027, which built the same grid from the same
floorplan::

    [INFO FLW-0831] cts slow: setup WNS 0.402 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns.
    [INFO FLW-0831] global_route slow: setup WNS 0.170 ns, TNS 0.000 ns, hold WNS -0.459 ns, TNS -5.268 ns.
    [INFO FLW-0831] route_hold slow: setup WNS 0.026 ns, TNS 0.000 ns, hold WNS 0.107 ns, TNS 0.000 ns.
    [INFO FLW-0831] route_hold fast: setup WNS 2.559 ns, TNS 0.000 ns, hold WNS -0.021 ns, TNS -0.021 ns.

Cell area after global route 686,772 um2 (run 027: 704,132 um2).

Detailed routing
----------------

Detailed routing started at 12:35 at 11 threads. The router's iterations, as
violations left and minutes taken (``o`` optimization, ``g`` guide-tile,
``s`` stubborn-tile iteration), with the antenna repair between passes:

=========  ==================================================================
Pass       Iterations (violations left / minutes)
=========  ==================================================================
1st        0o 33154/17, 1o 8694/11, 2o 7929/11, 3o 663/12, 4o 113/6,
           5o 52/2, 6g 44/4, 7g 37/3, 8g 37/3, 9s 1/19, 10g 0/0
antenna    154 violations, 298 diodes
2nd        0o 8695/4, 1o 1456/4, 2o 1204/2, 3o 122/17, 4o 18/2, 5g 0/0
antenna    18 violations, 33 diodes
3rd        0o 1253/1, 1o 309/1, 2o 253/0, 3o 56/6, 4g 34/17, 5g 26/15,
           6g 24/15, 7g 24/12, 8s 0/13
antenna    5 violations, 6 diodes
4th        0o 184/1, 1o 6/1, 2o 4/0, 3g 1/1, 4g 0/0
antenna    2 violations, 5 diodes
5th        0o 110/1, 1o 9/1, 2o 4/0, 3g 0/0
=========  ==================================================================

The stage ended at 16:32 after 4 h 0 min, with no violation and no antenna
violation (run 025: 1 h 57 min at 7 threads). The first pass took 95 minutes
(12:35 to 14:10; run 025: 55 minutes at 7 threads, run 027's was stopped
after 159 minutes), the second 38 (to 14:49) and the third about 90 (to about
16:20); the fourth and fifth about 6 minutes each. The flow allows five
passes (``MAX_REPAIR_ANTENNAS_ITER_DRT``), and the last one left no antenna
violation. The iterations of 12 minutes or more from the fourth on in each pass
ran on one thread (load average 1.0). In the third pass, four guide-tile
iterations of 12 to 17 minutes each took the violations only from 56 to 24.

The router's report after the third pass's fourth iteration (the only
non-empty one that survives) holds 26 violations in two groups:

- 14 along the keep-out's north edge, y = 1,390.9 to 1,392.2 um, from its
  north-west corner (x = 2,270 um, Metal4 shorts of ``net15274`` with four
  nets) to its north-east corner (x = 2,419 to 2,421 um, Metal2 and Metal3
  shorts of ``net15274`` and ``net15201`` with the clock net
  ``clknet_4_3__leaf__14033_``). ``net15274`` is in violations at both ends
  of the edge, at y = 1,391 um, inside the 4 um halo between the obstruction
  (top edge at y = 1,389.84 um) and the first cell row.
- 12 on Metal5 at y = 1,172 to 1,177 um between x = 3,225 and 3,520 um, east
  of the keep-out, among ``cfg_rdata[126]``, ``g_history[3]`` record data and
  repeater nets.

The keep-out's north and south edges are where the middle row's buses pass,
as planned. In this call's route guides, over the keep-out's width (23
gcells of 7.2 um), the three gcell rows north of it hold the guides of 13 to
15 nets per gcell on average on Metal3 and Metal5, and up to 20, against 17
horizontal tracks per gcell; the rows south of it hold 10 to 15. Metal3 is
counted at 95% of its tracks and Metal5 at 100% in the top's global route
(layer adjustments 0.05 and 0), so the guides there leave the detailed
router almost no spare track beside the framer's pins.

Trials
------

Scratch global routes from this call's tree-step database (``4_cts.odb``),
at 2 threads each beside the call's single-threaded iterations, with the
top's layer adjustments raised so that the global route leaves the detailed
router spare tracks along the keep-out:

- G1: Metal3 0.3, Metal4 0.15, Metal5 0.15 (Metal2 0.5 as before). The first
  route overflowed, at most at x = 2,700 to 2,900 um, y = 1,100 to 1,500 um
  (east of the keep-out), and needed 29 extra iterations to remove it (5.5
  minutes); it ended with no overflow, 5.36 m of wire against 4.92 m (+9%),
  and Metal3 / Metal5 usage of 45.3% / 29.7% of the derated capacity. The
  design repair after it then stayed on one of its iterations for over 25
  minutes (in this call the whole repair took 145 s at 10 threads), and the
  trial was stopped there. Its guides were not written.
- G2: the platform's values (Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5
  0.15). After 10 extra iterations the overflow was 16,289 (3,403 horizontal,
  12,886 vertical), most of it in the squares x = 1,900 to 2,000 um, y =
  1,400 to 1,700 um, and x = 2,700 to 2,900 um, y = 1,100 to 1,200 um; the
  trial was stopped at 15 iterations.

Neither trial reached detailed routing, and the flow is unchanged by them.

ECO stage
---------

The ECO stage (``6_1_fill``, 11 threads) ran from 16:32 to 16:56 (23.5
minutes; run 025: 50.6 minutes at 10 threads), in two rounds, on sign-off's
extraction of the routed top at both corners::

    [INFO FLW-0870] before slow: setup -0.753 ns, hold -0.111 ns.
    [INFO FLW-0870] before fast: setup 2.569 ns, hold -0.085 ns.
    [INFO FLW-0872] Round 1 inserted 212 delay cells for hold.
    [INFO FLW-0873] Round 1 routes 557 nets again.
    [INFO FLW-0870] round 1 slow: setup -0.109 ns, hold -0.020 ns.
    [INFO FLW-0870] round 1 fast: setup 2.419 ns, hold -0.025 ns.
    [INFO FLW-0872] Round 2 inserted 38 delay cells for hold.
    [INFO FLW-0873] Round 2 routes 74 nets again.
    [INFO FLW-0870] round 2 slow: setup 0.091 ns, hold 0.045 ns.
    [INFO FLW-0870] round 2 fast: setup 2.457 ns, hold 0.044 ns.

Its reroutes ended with no violation (14 and 599 violations at their first
iterations). The final report, on the flow's own extraction, gave::

    [INFO FLW-0831] final slow: setup WNS 0.493 ns, TNS 0.000 ns, hold WNS -0.005 ns, TNS -0.005 ns.
    [INFO FLW-0831] final fast: setup WNS 2.687 ns, TNS 0.000 ns, hold WNS -0.036 ns, TNS -0.036 ns.
    [INFO FLW-0833] final: cell area 703945 um2, utilization 88.2%.

The top's sign-off judges hold on its own extraction, which the ECO rounds
used. The final report finished at 16:59, and the partition's hand-off views
and the top's sign-off followed.

Grid and IR on the four-cut rail vias
-------------------------------------

Beside the ECO stage, the sign-off command's ``grid`` and ``ir`` checks were
run alone (``--only ir,grid``, 4 threads, own ``--out``) on a copy of this
call's routed top before the ECO stage (``5_2_route.odb``). On that database
as written, ``grid`` failed on 2,258 supply pins of the hold buffers that the
detailed-route stage adds, which the ECO stage ties by ``global_connect``, and
``ir`` could not count their current (an error). On a copy with
``global_connect`` applied, both passed::

    PASS  grid         7 of 7 items passed, 42 s
    PASS  ir           2 of 2 items passed, 226 s
    drop/VDD  0.11025 % (at most 1), 1.32 mV at clkbuf_1_1_0_clk_core (2262.2, 1315.89)
    drop/VSS  0.10725 % (at most 1), 1.29 mV at delaybuf_869_clk_core (1187.48, 1281.72)

Top sign-off
------------

The partition's hand-off views and the top's hand-off followed the final
report (17:00 to 17:07), and the top's sign-off started at 17:07 at 14
threads, with the final netlist simulations beside it on one core. Every
check but ``drc`` and the project checks after it had ended by 17:34::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   28 of 28 items passed, 187 s
    PASS  slack        63 of 63 items passed, 197 s
    PASS  corners      15 of 15 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    12 of 12 items passed, 208 s
    PASS  macros       11 of 11 items passed, 221 s
    FAIL  clocks       31 of 33 items passed, 265 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.77853 ns (at most 0.5), cfg_addr[24]_reg/CLK at 4.093, mean 4.872; 1 of 81 port registers over
            fail port_skew/mbist/slow_1p08V_125C/clk_core: 0.77853 ns (at most 0.5), cfg_addr[24]_reg/CLK at 4.093, mean 4.872; 1 of 81 port registers over
    PASS  constrained  26 of 26 items passed, 266 s
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  sdc          31 of 31 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  gatesim      22 of 22 items passed, 311 s
    PASS  power        5 of 5 items passed, 443 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  rtl          6 of 6 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  lvs          11 of 11 items passed, 1246 s

So the four-cut rail vias pass the grid, IR and LVS checks of the whole top,
and the top's timing passes in every mode and corner on sign-off's own
extraction. The one miss is the clock skew of one register on a port path.

The port-skew miss
~~~~~~~~~~~~~~~~~~

``cfg_addr[24]_reg`` is the last register of scan chain 17: its Q drives the
output ``scan_out[17]`` through two buffers only, so sign-off counts it among
the registers on port paths in the functional and MBIST modes (81 registers).
It sits behind the register bus's port gate and a register-path gate, and
its clock arrives 0.779 ns before the mean at the slow corner. The ECO stage
gives every register on a port path that arrives more than 0.4 ns before the
mean a delay cell at its clock pin, but its list of those registers
(``port_path_registers`` in ``route_eco.tcl``, 357 registers in this call)
left out every scan output, so this register was never looked at; the other
registers that drive scan outputs were within the 0.4 ns.

The list now takes every output, scan outputs included (5e9e4c6). With that
procedure, a single-thread OpenSTA session on this call's final database,
sign-off's extraction at the slow corner and the functional constraints gave
360 registers, ``cfg_addr[24]_reg`` among them, at 4.093 ns against a mean of
4.872 ns (-0.779 ns), the same figures as sign-off's, and no other clk_core
register of the list more than 0.4 ns from the mean. A scratch run of the ECO
stage alone at 5e9e4c6 on this call's routed database (trial E, 4 threads,
from 17:47) counted the 360 registers and gave the register its delay cell::

    [INFO FLW-0883] Round 1: 360 registers on port paths.
    [INFO FLW-0877] Round 1 delayed the clock of cfg_addr[24]_reg from 4.067 to 4.625 ns (mean 4.785 ns).
    [INFO FLW-0870] round 1 slow: setup -0.140 ns, hold -0.019 ns.
    [INFO FLW-0870] round 1 fast: setup 2.419 ns, hold -0.020 ns.

(this call's round 1: -0.109 ns and -0.020 ns). Its second round ended at::

    [INFO FLW-0870] round 2 slow: setup -0.134 ns, hold 0.056 ns.
    [INFO FLW-0870] round 2 fast: setup 2.451 ns, hold 0.044 ns.

where this call's second round had reached +0.091 ns of setup. The setup
repair of the rounds did not recover the 0.134 ns, which suggests that the
0.558 ns of clock delay on ``cfg_addr[24]_reg`` costs setup on the paths that
it launches; which path misses was not read. The third round (18:42)
recovered it::

    [INFO FLW-0870] round 3 slow: setup 0.061 ns, hold 0.022 ns.
    [INFO FLW-0870] round 3 fast: setup 2.467 ns, hold 0.041 ns.

The same stage at 10 threads (trial E2) gave the same figures. The sign-off
command, run with ``--only clocks,slack`` (14 threads, own ``--out``) on the
trial's ``6_1_fill.odb``::

    PASS  slack        63 of 63 items passed, 70 s
    FAIL  clocks       30 of 33 items passed, 137 s
            fail slew/func/typ_1p20V_25C: 150.54 ps (at most 150), u_top_mbist.g_engine[4].u_engine.phase[0]_reg/CLK; 1 of 6608 pins over
            (the same in shift and mbist)

So the port skew passes with the change, and one clock pin is 0.54 ps over
the typical-corner slew limit, a miss that this call's final database did not
have; its cause was not read before the session ended. The change is therefore not yet shown to close the top's sign-off.

The rest of the call
--------------------

The DRC ended at 17:52 and the top's verdict was::

    PASS  drc          3 of 3 items passed, 2676 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 7.0395e+05, recorded as 7.2275e+05 (within 1.45e+04)
            fail wire_length_um: 4.2561e+06, recorded as 4.9588e+06 (within 9.92e+04)
    SIGNOFF FAIL harar_rot (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

``record`` compares the run's main figures with runs/signoff.csv, which
held run 025's: the four-cut rail vias took the top's wire from 4.96 m to
4.26 m (-14%) and its cell area from 722,754 to 703,945 um2 (-2.6%). The
top's record was renewed from this call's final database after it ended
(``signoff run ... --only size,placement,routing --record``, 2 threads, own
``--out``; 9d5826b).

The Makefile went on past the failed sign-off, and every own check passed on
the final databases:

=================================  ==========================================
Check                              Result (this call)
=================================  ==========================================
scan shift, partition / top        SCAN PASS: 4 chains / 20 chains
four-state reset, both levels      RESET X PASS (66 of 66 control outputs)
SRAM enables in idle               SRAM ENABLE PASS, SRAM ENABLE FINAL PASS
clock gating                       GATING PASS, 99.48% of 30,928 chip flops
memory access counts and power     MEMORY COUNTS PASS, MEMORY POWER PASS
flat timing of both levels         FLAT TIMING PASS: setup +0.091 ns (slow),
                                   hold +0.013 ns (fast), every mode
clock skew                         CLOCK SKEW PASS
power ratios                       POWER PASS: chip idle standard cells 7.46%
                                   (at most 15%), partial total 37.93% (at
                                   most 45%)
IR at 1.25 times full load         IR PASS: 0.1756% VDD, 0.1725% VSS (at most
                                   2%)
IR maps, power table               IR MAP PASS, POWER TABLE PASS
=================================  ==========================================

The call ended at 18:08:35 with make's error for the failed top sign-off,
after 7 h 2 min. Stage times:

================================================  ==================
Stage                                             Time
================================================  ==================
partition to its views (14 threads)               62 min
partition sign-off and power runs (4 threads)     86 min, beside the top
top synthesis to global route (10 threads)        25 min
top detailed routing (11 threads)                 4 h 0 min
top ECO stage (11 threads)                        23.5 min
top final report, hand-off                        11 min
top sign-off (14 threads)                         45 min
final simulations, flat timing, power, checks     16 min after sign-off
================================================  ==================

Against run 022 and run 025 (the release):

=====================================  ===========  ===========  ===========
Figure                                 run 022      run 025      this call
=====================================  ===========  ===========  ===========
top setup WNS, sign-off (slow)         +0.062 ns    +0.010 ns    +0.091 ns
top hold WNS, sign-off (fast)          +0.039 ns    +0.016 ns    +0.044 ns
flat timing setup / hold               +0.055 /     +0.010 /     +0.091 /
                                       +0.013 ns    +0.016 ns    +0.013 ns
top cell area                          706,878 um2  722,754 um2  703,945 um2
top wire length                        not          4.96 m       4.26 m
                                       recorded
chip idle std cells / full load        19.41%       7.90%        7.46%
chip partial total / full load         44.12%       38.20%       37.93%
chip IR at 1.25 times, VDD / VSS       0.120% /     0.171% /     0.176% /
                                       0.117%       0.155%       0.173%
top port-register skew (slow)          0.464 ns     0.318 ns     0.779 ns
                                                                 (fails)
top verdict                            PASS         PASS         FAIL
=====================================  ===========  ===========  ===========

CI
--

``.ci/run`` was run in a fresh clone of 3f73ba9 with ``env -i`` (the system
PATH only, an empty HOME), beside this call: ``model-test`` failed, since the
system Python (Debian's, PEP 668) refuses ``pip install`` and has no pytest.
The run was stopped. ``.ci/run`` now installs ``python3-numpy`` and
``python3-pytest`` from apt where pip is refused, and checks that both
import (90b51fb). CI then passed all 12 steps at 90b51fb in a fresh clone,
the same way, at 4 threads, in 2,147 seconds, beside this call's detailed
routing.
