One uninterrupted make signoff from an empty build folder (commit 0f0a3da)
=========================================================================

``make signoff`` was called once, at 20:18:38 UTC, in a fresh clone of
commit 0f0a3da with an empty build folder, at the Makefile's default thread
counts (``PART_CORES=14 TOP_CORES=10 ROUTE_CORES=11 CHECK_CORES=4
SIGNOFF_CORES=14 POWER_CORES=6 MEMORY_CORES=12 FLAT_TIMING_CORES=2``). It was
not stopped or resumed. This record is written while the call runs; each
section says how far it had got.

What changed against run 025 (0f0a3da)
---------------------------------------

- The top's timing repair at global route (``global_route_setup.tcl``)
  repairs setup on the worst path of each endpoint only, without the flow's
  total-slack phase, and asks for at most 100 iterations of hold repair.
- ``make signoff`` routes the top on 11 threads after global routing on 10,
  runs each level's idle and partial power runs side by side, takes the
  full-load power and IR from the level's whole sign-off run instead of
  running them again, and runs the flat timing beside the top's power runs.

No input of the partition's flow changed, and no RTL, constraint or
floorplan input of the top.

Partition
---------

The partition reached its views at 20:59, 40 minutes from the start at 14
threads (placement 4.5 min, tree 2 min, global route 4 min, detailed route 20
min, slew ECO 4 min, final report 2 min). Its figures equal run 024's, as the
flow repeats exactly::

    [INFO FLW-0831] final slow: setup WNS 0.404 ns, TNS 0.000 ns, hold WNS 0.144 ns, TNS 0.000 ns.
    [INFO FLW-0832] final          slow  registers  6080  latency 2.639 to 3.455  mean 3.078  skew 0.816  memories 3.371 to 3.377  port registers 250 from +0.002 to +0.242  reset registers 2179 from -0.264 to +0.376 of the mean

Its whole sign-off ran beside the top's build at 4 threads and passed at
21:43, 44 minutes after the views::

    SIGNOFF PASS harar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its idle and partial power runs followed side by side at two threads each
(done 21:51), with the full-load run taken from the sign-off run.

Top to global route
-------------------

Synthesis started at 20:58 and the tree step ended at 21:10 (placement 6
min, tree 4 min), with the same figures as run 024's restarted top::

    [INFO FLW-0831] cts slow: setup WNS 0.291 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns.

Global routing took 60 min 28 s (run 025: 72 min), with no overflow:

=================================  ==============  ==============
Step                               run 025         this run
=================================  ==============  ==============
repair_design                      324 s           344 s
setup and hold repair              3,744 s         3,001 s
 of which setup                    not logged      535 s
 of which hold                     not logged      2,466 s
setup at the end, estimate         -0.251 ns       -0.292 ns
endpoints left, estimate           43              46
=================================  ==============  ==============

The setup repair ended at -0.292 ns with 46 endpoints left, as the scratch
trial of run 025 had. The hold repair did not stop at 100 iterations: this
OpenROAD does not bound hold repair by ``-max_iterations``. It reached -0.021
ns below its margin and a total of -0.058 ns by iteration 80, as in run 025,
and cycled on ``g_history[1].u_history_unit.header[22]_reg/SCD`` until
about iteration 596, 41 minutes in all, with 171 hold buffers inserted. Run
025's single call logged no time per phase; with the same hold cycle, its
setup phase with the total-slack repair would have taken about 21 minutes,
so the bound on setup saved about 12 minutes and the hold cycle is the long
pole of this stage. The stage's own report after
antenna repair::

    [INFO FLW-0831] global_route slow: setup WNS -0.313 ns, TNS -2.614 ns, hold WNS 0.071 ns, TNS 0.000 ns.
    [INFO FLW-0831] global_route fast: setup WNS 2.510 ns, TNS 0.000 ns, hold WNS -0.021 ns, TNS -0.039 ns.

Run 024's restarted top ended global routing at -0.343 ns and -1.971 ns of
total slack.

Detailed routing
----------------

Detailed routing started at 22:10. The hold repair ahead of it found 26
endpoints and left -0.018 ns below its margin. The first routing took 41
minutes (run 025: 55) and left 141 antenna violations, which took 268 diodes.
The second routing ran its first iterations in 13 minutes, down to 84
violations, and then ran its fifth guide-tile iteration on one thread from
23:16 to about 01:00 (84 to 38 violations) and its sixth to about 02:04 (38
to 35). Its seventh began then. In run 025 the same late iterations took 17,
8 and 7 minutes. The log names no tile, so where the router stands was not
found. With the ECO stage (about 50 minutes), the top's sign-off (65 to 80)
and the checks after it still ahead, the call cannot end before this
session does, and it ends with the session.

The global route that this routing follows uses 28.8% of the routing
resources over the die (Metal2 46.4%, Metal3 41.7%, Metal4 21.8%, Metal5
19.3%), with no overflow. The top's layer adjustments (Metal2 0.5, Metal3
0.05, Metal4 0.1, Metal5 0, set for the overflow of the east end of the band
in earlier builds) leave Metal3 nearly its whole capacity, where the
platform setting of this flow gives Metal3 0.5 and Metal4 and Metal5 0.15.
Whether the late iterations stand in that corridor, and whether the antenna
violations after the first pass (141 here, 133 in run 025) can be cut at
global routing so that the second pass is small, was not examined.

Hold repair at global route
---------------------------

Scratch trials, each with the global-route stage run alone on this call's
tree-step database (``4_cts.odb``) or on what it wrote:

- ``-max_passes 100`` in place of ``-max_iterations 100``: the hold repair
  went on past iteration 120 in the same cycle, and the trial was stopped.
- A hold margin of 0.075 ns in place of 0.1 ns: the repair's table shows
  the same figures (-0.363 ns at the start, -0.021 ns from iteration 50), so
  its WNS column is the slack itself, not the slack less the margin. The
  cycling endpoint misses hold by 0.021 ns on the global-route estimate, and
  a smaller margin does not end the cycle. The trial was stopped at
  iteration 70.
- The same hold repair, flow margins and no bound, in a fresh session on
  the database that a third trial wrote right after its setup repair (the
  same -0.292 ns, 46 endpoints): it started from the same 596 endpoints and
  -0.363 ns, cycled in the same way to iteration 620, and took 32 seconds,
  against 2,466 in the global-route session. It ended at -0.018 ns on
  ``g_history[2].u_history_unit.sram_din[37]_reg/SCD``, the endpoint and
  figure that the hold repair ahead of this call's detailed routing also
  ended on. With ``-max_buffer_percent`` 0.1 or 0.05 the repair stopped with
  an error (RSZ-0060, maximum buffer count), which would stop the flow.

The cycle ended after about as many iterations as there were endpoints at
the start (596; run 025 at 610). On this call's ``5_1_grt.odb`` the cycling
endpoint's path is a scan connection from ``mdl_code_rate[9]_reg/Q``
straight to ``g_history[1].u_history_unit.header[22]_reg/SCD``, with no cell
between them; at the fast corner the capture clock through three clock gates
arrives 0.45 ns after the launch clock and hold misses by 0.021 ns, while the
same path has 7.0 ns of setup slack at the slow corner. Setup does not block
a hold buffer there, and which rule of the repair keeps removing the buffers
that it inserts was not found.

The top's global-route stage was therefore changed after this call (commit
following 71314e3) to repair setup only, leaving hold to the fresh session of
the detailed-route stage (``route_hold.tcl``), which already repaired it
there. The changed stage was then run alone at 10 threads on this call's
tree-step database, and the detailed-route stage's hold step (``route_hold.tcl``)
after it in a session of its own at 11 threads, without the routing itself:

=====================================  ====================  ====================
Top, to the start of detailed routing  this call (0f0a3da)   a724d52, scratch
=====================================  ====================  ====================
global-route stage                     60 min 28 s           23 min 9 s
hold step before detailed routing      52 s (26 endpoints)   81 s (594 endpoints)
setup WNS / TNS after it, estimate     -0.313 / -2.619 ns    -0.317 / -2.671 ns
hold WNS after it, slow / fast         +0.071 / -0.018 ns    +0.071 / -0.018 ns
cell area after it                     713,048 um2           712,776 um2
=====================================  ====================  ====================

The change saves about 37 minutes of the call for the same figures at the
start of detailed routing. Detailed routing and what follows have not run
on it.

CI
--

CI (``.ci/run``) passed all 12 steps at 87468db in a fresh clone with no
HOME, at 4 threads, in 926 seconds, beside this call's global routing.
