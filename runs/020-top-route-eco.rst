Top: detailed route with 320 um corridors and a post-route ECO stage
===================================================================

The top of run 019 (320 um corridors, unit clock gates, delay cells in the
padding, spread clones) was routed in detail from its global route at 8
threads. It then went through a new ECO stage on the routed database
(``flow/harar_rot/route_eco.tcl``), which run 018's routed top had been used
to try out first.

Extraction scale factors
------------------------

A trial of the ECO on run 018's database read hold at -0.554 ns after one
round, where a fresh session on the same result read -0.103 ns. The clock
nets' capacitance came out 25% high in the second extraction of the session
(``clk_core`` 0.211 pF against 0.168 pF). ``adjust_rc`` takes the total factor,
not a step, and the extractor keeps it and applies it to the next
extraction, while ``extract_signoff`` passed steps. The fast SPEF was
therefore scaled by 0.786 instead of 0.88, and every second extraction in one
session was wrong. ``extract_signoff`` now passes the totals and sets the
factor back to 1 (commit 06aa89a). The ECO trials of runs 018 and 019 read
their results from such a second extraction, so their figures after routing
are too pessimistic by an unknown amount.

The partition's slew ECO extracts once at the slow corner before it decides,
where the old and new code apply the same 1.12, so its decisions do not
change. Its fill stage was rerun with the new scripts in a scratch folder
from run 019's routed partition, and it inserted the same two buffers on the
same nets::

    [INFO FLW-0850] Slew at u_state_mem.u_macro/A_DIN[59] is 0.6163 ns, 103.5% of its 0.5952 ns.
    [INFO FLW-0852] Inserted eco_slew17275 on net15079.
    [INFO FLW-0852] Inserted eco_slew17276 on net15161.

ECO trial on run 018's top
--------------------------

The stage (commit 06aa89a, 4 threads, scratch folder) ran on run 018's
routed top. On its own extraction with the flow's constraints, which also
time the test mode's paths into the clock gates:

=====================================  ==================  ==================
Slow corner (stage's extraction)       setup               hold
=====================================  ==================  ==================
before                                 -1.468 ns           -0.359 ns
after round 1 (39 buffers, 7 resized,  +0.174 ns           -0.025 ns
172 delay cells, 428 nets rerouted)
after round 2 (12 delay cells)         +0.174 ns           -0.006 ns
=====================================  ==================  ==================

A fresh session on the result found no slew or capacitance pin over its
limit. The last endpoint (``g_history[2].u_history_unit.header[34]_reg/D``)
had been above the 0.03 ns margin of that version before routing, so the
margin became 0.05 ns and the rounds three.

Detailed route
--------------

Detailed routing took 3 h 35 min (10:05 to 13:40): the first pass ended
clean after 21 iterations, and three rounds of antenna repair followed (165,
26 and 2 nets, with 295, 39 and 2 diodes). The first reroute hung for 26
minutes in its 7th iteration on 47 violations in three spots, below the
coefficient memory's east end (x = 2,268 to 2,296 um, y = 1,393 to 1,401
um), north of hist1's east corner and in the east middle row, and then
cleared. ``[INFO DRT-0199] Number of violations = 0`` closed each round.

ECO on the routed top
---------------------

The stage (commit 06aa89a with a hold margin of 0.05 ns) ran in the fill
step at 8 threads::

    [INFO FLW-0870] before slow: setup -0.728 ns, hold -0.285 ns.
    [INFO FLW-0870] before fast: setup 2.622 ns, hold -0.102 ns.
    [INFO FLW-0872] Round 1 inserted 141 delay cells for hold.
    [INFO FLW-0873] Round 1 routes 385 nets again.
    [INFO FLW-0870] round 1 slow: setup -0.233 ns, hold 0.044 ns.
    [INFO FLW-0870] round 1 fast: setup 2.619 ns, hold 0.011 ns.
    [INFO FLW-0872] Round 2 inserted 8 delay cells for hold.
    [INFO FLW-0873] Round 2 routes 33 nets again.
    [INFO FLW-0870] round 2 slow: setup 0.062 ns, hold 0.055 ns.
    [INFO FLW-0870] round 2 fast: setup 2.616 ns, hold 0.035 ns.

Round 1 also put 39 buffers on nets near their slew or capacitance limit and
resized 10 cells, round 2 two buffers and 4 cells. The final report (the
platform's extraction) gives setup +0.415 ns and hold +0.016 ns, cell area
703,138 um2 and 88.2% utilization with the partitions.

Whole sign-off run
------------------

The committed configuration was run whole on this top (6 threads,
``--record``). Sign-off's slack equals the stage's own to the picosecond:

=====================================  ====================  ====================
Figure (sign-off)                      run 018               run 020
=====================================  ====================  ====================
setup WNS, slow (func, mbist)          -0.864 ns             +0.062 ns
hold WNS, slow / fast                  -0.243 / -0.116 ns    +0.055 / +0.035 ns
slew and capacitance pins over         4 and 12              none
clock-pin slew, typical                342.5 ps (16 pins)    389 ps (33 pins)
registers on port paths, slow          within the window     reset registers up to
                                                             0.830 ns early
=====================================  ====================  ====================

The slack and electrical checks passed, and their pending rows went. The
clocks check stayed open on the clock-pin slew at the typical corner in all
three modes and on the registers on port paths at the slow corner in func
and mbist, whose window is 0.5 ns. Sign-off's timing tables give the reset
synchronizer and the reset copies that ``rst_core_n`` reaches 0.711 to 0.830
ns before the mean (``partition_reset_copy[3]_reg`` the earliest), and
``epoch_tick_q_reg`` 0.575 ns before it. The pins over 150 ps hang on leaf buffers of gated
branches that stand up to 1,450 um from them (``clkbuf_4_4__f_u_framer.
framer_clk_regs`` drives one register 1,255 um away), and on ``wire*``
buffers that the repair put on such leaves.

LVS stopped with an error, not a mismatch: "nothing shows that this macro is
clean" for ``harar_part``. Sign-off takes the partition's cleanliness from the
partition's own whole run, and that run's folder had been emptied by a later
power run of the partition with the same output folder. The partition's run
must be repeated before the top's LVS can pass.

DRC did not finish. Two of the kit's extra decks were still running after
2 h 50 min, beside the ECO build of run 021 and the partition's repeated run,
and the run was stopped at the end of the session without a DRC result, so
it also wrote no figures to ``runs/signoff.csv``.

Own checks
----------

- Flat timing (both final netlists, sign-off extraction of both levels):
  setup +0.055 ns, hold +0.055 ns slow, and **-0.011 ns at the fast corner
  at 2 endpoints** in every mode, both on the configuration bus into a
  partition (``cfg_write[1]_reg`` to ``u_part1/cfg_write_q_reg``, -0.011 ns,
  and ``cfg_req[0]_reg`` to ``u_part0/cfg_req_q_reg``, -0.005 ns). The top's
  own run on the partition views read these paths at +0.035 ns or better,
  so the views are up to 0.046 ns optimistic on hold at these inputs.
  Clock skew passes.
- Power (typical corner): the top's own idle run 4.040 mW, partial 4.279 mW.
  The workload run with IR drop did not run, because sign-off refuses a
  second run of the level while a whole run holds its folder, so the chip's
  ratios and IR budget were not judged.
- SRAM enables in the idle workload on both final netlists: none enabled.

Changes after this build
------------------------

- Far clock pins: each group of register clock pins within 150 um of each
  other that read more than 0.15 ns of slew at the slow corner gets an
  ``sg13g2_buf_8`` beside it (commit 985a6f0).
- Early port registers: a register on a data port's path clocked more than
  0.4 ns before the mean at the slow corner gets a delay cell at its clock
  pin (commit 985a6f0). The reset registers were read only after this
  change, and it leaves them out. That version read the arrival without updating timing, so
  it always took the largest cell; commit aee4ef0 updates timing first.
- Partition inputs: the hold margin at a partition's input pins is 0.10 ns
  (commit c1304f0, whose test of the pin stopped the stage with a Tcl error;
  commit e770bc7 mends it).

A second build of the ECO stage with these changes, from the same routed
database, is run 021.
