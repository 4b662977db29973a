Top ECO stage with sign-off's port registers (commits a7ab0f3 to 5ae3cd3)
==========================================================================

Run 024 left two misses on the top: ``u_framer.word_sent_reg`` clocked
0.50342 ns after the mean at the slow corner (limit 0.5 ns), and the flat
timing of both levels 0.004 ns short of hold at ``obs_data[8]``. Both are
fixes of the top's ECO stage (``flow/harar_rot/route_eco.tcl``), so this
run went on in run 024's build folder and redid the top's ECO stage and
everything after it. No input of the partition's flow or of the top's
stages before the ECO changed.

The fix (a7ab0f3)
-----------------

- The stage now finds the registers on port paths as sign-off does: every
  flop at the end of a timed path from a data input, and every flop in the
  fan-in of an output, through logic, with ``test_mode`` and ``scan_en`` held
  at 0. On run 024's final database that gave 357 flops over the three
  clocks, with ``u_framer.word_sent_reg`` among them at +0.503 ns; clock
  gates, partitions and memories are left out (two clock gates on port paths
  stand 1.074 ns early by design). The earlier list followed only buffers
  and inverters from each port and, for ``clk_core``, held 66 of the 81
  registers that sign-off counts.
- A port register more than 0.4 ns after the mean at the slow corner gets an
  ``sg13g2_buf_4`` of its own beside it, whose input is moved up the same
  branch one buffer level at a time until the estimate puts the register
  within 0.2 ns after the mean (never earlier than 0.3 ns before it). On run
  024's database, before routing, this took the register from 5.838 to
  5.344 ns against the mean 5.334 ns.
- An output short of 0.20 ns of hold gets a delay cell ahead of the buffer
  that drives the port, 0.149 ns (the flat timing's reference offset in run
  024) over the stage's hold margin of 0.05 ns.

ECO stage
---------

``make signoff`` at a7ab0f3 in the same build folder and clean checkout
(``PART_CORES=8 TOP_CORES=10 CHECK_CORES=3 SIGNOFF_CORES=12``) from 14:17
UTC. The partition's pass stamp stood, so its lane only ran its three power
runs again. The top's ECO stage took 50 min 37 s at 10 threads and ended
clean in round 3::

    [INFO FLW-0870] before slow: setup -0.411 ns, hold -0.703 ns.
    [INFO FLW-0883] Round 1: 357 registers on port paths.
    [INFO FLW-0872] Round 1 inserted 249 delay cells for hold.
    [INFO FLW-0870] round 1 slow: setup -0.067 ns, hold -0.030 ns.
    [INFO FLW-0884] Round 2 fed the clock of u_framer.word_sent_reg/CLK from clknet_2_1_0_u_framer.framer_clk_regs: 5.836 to 5.342 ns (mean 5.335 ns).
    [INFO FLW-0872] Round 2 inserted 42 delay cells for hold.
    [INFO FLW-0870] round 2 slow: setup 0.018 ns, hold -0.034 ns.
    [INFO FLW-0872] Round 3 inserted 15 delay cells for hold.
    [INFO FLW-0870] round 3 slow: setup 0.010 ns, hold 0.060 ns.
    [INFO FLW-0870] round 3 fast: setup 2.699 ns, hold 0.016 ns.

In round 1 the register was not yet late on the estimate, since the slew
buffer ``eco_clock22333`` that makes it late had just been placed and its
nets had no wire. After that round's routing, round 2 fed the register from
``clknet_2_1_0_u_framer.framer_clk_regs``, one level above the leaf buffer
that stands 900 um east of it. Two outputs, ``obs_data[8]`` and
``obs_data[18]``, got an ``sg13g2_dlygate4sd1_1`` ahead of their port
buffers (read from the final database). The stage's closing report still
uses the old buffer-only list for its line of port registers (66 registers
from -0.190 to +0.108 ns at the slow corner), since that report is shared
with the earlier stages' and was left unchanged.

Top sign-off
------------

The first sign-off run on this top (from about 15:20) passed ``clocks`` on
every item, and so failed it only on the stale pending row::

    FAIL  clocks       33 of 34 items passed, 298 s
            fail pending/port_skew/*/slow_1p08V_125C/clk_core: nothing fails under the pending row harar_rot:clocks:port_skew/*/slow_1p08V_125C/clk_core: remove the row

With that row the verdict could not be PASS, so the call was stopped at
15:57 while DRC ran, the row was removed (0280177), and ``make signoff`` was
called again at 0280177 at 15:58 (``SIGNOFF_CORES=11``). The top's lane
only merged the GDS again. The top's sign-off took 80 minutes at 11
threads (DRC with the kit's extra rules 56 minutes), with the partition's
power runs and the final netlist simulations beside it::

    PASS  clocks       33 of 33 items passed, 317 s
    PASS  slack        63 of 63 items passed, 218 s
    PASS  lvs          11 of 11 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 3372 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS harar_rot: 30 passed; not applicable: lock, frozen, rebuilt, faults

The port-register window at ``clk_core``::

    port_skew/func/slow_1p08V_125C/clk_core: 0.3182 ns (at most 0.5), mdl_carrier_rate[15]_reg/CLK at 5.658, mean 5.34; 0 of 81 port registers over
    port_skew/func/fast_1p32V_m40C/clk_core: 0.17843 ns (at most 0.5), mdl_code_rate[3]_reg/CLK at 1.92, mean 2.098; 0 of 81 port registers over

Setup is +0.010 ns at the slow corner and hold +0.016 ns at the fast corner
in func and mbist (+0.016 ns in shift), clock-pin slew 105 ps at typical,
cell area 722,754 um2, 4.959 m of wire, no router or DRC violation.

The top's figures in ``runs/signoff.csv`` were renewed from this database
with ``--only slack,placement,routing --record`` (3 threads, 9 minutes). The
release run of the top, from the working tree at 0280177's content
(``--release``, 5 threads, 40 minutes, lock compared), passed::

    SIGNOFF PASS harar_rot: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

From the same call, on the final databases, all passed::

    SCAN PASS: 20 chains
    66 of 66 control outputs known in 810 samples, 0 samples with unknown valid data
    SRAM ENABLE PASS
    SRAM ENABLE FINAL PASS
    FLAT TIMING PASS
    CLOCK SKEW PASS
    chip flops 30928 gated 30768 (99.48%) limit 90%
    chip idle standard cells              4.7458 of   60.0586 mW =   7.90% (at most 15%) pass
    chip partial total                   24.4047 of   63.8931 mW =  38.20% (at most 45%) pass
    chip VDD 0.1367% at full load, 0.1708% at 1.25 times (at most 2.0%) pass
    chip VSS 0.1237% at full load, 0.1547% at 1.25 times (at most 2.0%) pass
    MEMORY POWER PASS
    POWER TABLE PASS

The flat timing gives setup +0.010 ns at the slow corner and hold +0.016 ns
at the fast corner over all paths (top +0.016 ns, partitions +0.028 ns,
crossings +0.017 ns) in every mode. Its port-budget reference at the fast
corner, ``u_part3/u_lane.prefetch_carrier[23]_reg``, arrives 0.147 ns after
the top's own mean, and the two outputs with the new delay cells now meet
it. The power tables differ from run 024's by at most 0.001 mW in any
figure (chip idle clock tree 3.347 mW, partial standard cells 24.033 mW,
full-load clock gates 1.757 mW). The memories from their counted accesses
give 15.048 mW at full load, 5.114 mW in partial load and 0.004 mW in idle.

Partition
---------

The partition's layout and flow inputs are those of run 024 (GDS of 10:29
in this build). Its sign-off was run once more at 5ae3cd3, so that both
levels' verdicts come from this run's commits: 30 minutes at 10 threads,
with its release run (lock compared) beside it at 4 threads, 29 minutes::

    SIGNOFF PASS harar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS harar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.375 ns, hold +0.028 ns, port registers within 0.371 ns of the
mean, clock-pin slew 113 ps, as in run 024.

Before and after
----------------

=========================================  ======================  ======================
Figure                                     run 024                 run 025
=========================================  ======================  ======================
top setup / hold (sign-off)                +0.018 / +0.050 ns      +0.010 / +0.016 ns
top registers on port paths, slow          **0.503 ns**            0.318 ns
flat setup / hold                          +0.018 / **-0.004 ns**  +0.010 / +0.016 ns
top clock-pin slew, typical                105 ps                  105 ps
top cell area                              722,855 um2             722,754 um2
top wire length                            4.959 m                 4.959 m
ECO rounds, delay cells for hold           4, 314                  3, 306
chip idle standard cells / full load       7.90%                   7.90%
chip partial total / full load             38.20%                  38.20%
chip IR at 1.25 times, VDD / VSS           0.171% / 0.155%         0.171% / 0.155%
top sign-off                               SIGNOFF FAIL (clocks)   SIGNOFF PASS
=========================================  ======================  ======================

Hold at the top fell from +0.050 to +0.016 ns at the fast corner. The
stage stops at the first round without a miss, and its own hold margin of
0.05 ns holds only for the cells that it adds; sign-off's figure matched the
stage's last estimate (+0.016 ns).

Not run
-------

A single uninterrupted ``make signoff`` from an empty build folder at one
commit. This build began empty in run 024 and was resumed at each fix from
the last stage whose inputs had not changed; the top's ECO stage and all
after it were redone here. The tree step still leaves the leaf buffer
``clkbuf_4_6_0_u_framer.framer_clk_regs`` 900 um from the registers that it
serves, and the ECO stage mends that with a slew buffer and now a feed from
higher up; the tree step was not changed.

Where a whole call spends its time, from the stage logs of this build (top
at 10 threads, partition at 8): the partition reaches its views in 52
minutes, and the top's stages take 4 h 15 min, of which global routing 72
minutes (``repair_timing`` at 0.35 ns of setup margin alone 62 minutes,
ending at -0.343 ns on the flow's estimate), detailed routing 1 h 57 min and
the ECO stage 51 minutes. The top's sign-off then takes 65 to 80 minutes at
11 threads, its power runs about 30 and the remaining own checks about 35.
That is about 7 h 50 min in one call, against the 5 hours aimed at; the
repair at global route and the detailed route are where time can be won.

The repair at global route, read from this build's log: setup went from
-1.255 to -0.415 ns in its first 20 iterations and then stood between -0.38
and -0.27 ns for about 400 more; hold repair then found 596 endpoints and ran
over 600 iterations, inserting and removing buffers, to end at -0.021 ns with
12 hold buffers kept. The ECO stage repairs on sign-off's extraction
afterwards in any case. A short trial from this build's tree-step database, in a scratch folder at
8 threads with the committed flow and only the repair's TNS share set to 0
(``TNS_END_PERCENT=0``), repaired setup on the worst path alone: it ended at
-0.292 ns (46 endpoints, total -2.1 ns) within 10 minutes of starting, where
the full repair had reached -0.294 ns (all 289 endpoints, end TNS -5.8 ns)
after about 120 iterations. Its hold repair then ran 210 iterations in 13
minutes at -0.021 ns, as in the full run, and the trial was stopped there.
The hold repair at global route is the larger sink; the hold
repair ahead of detailed routing (``route_hold.tcl``) and the ECO stage
follow it. Neither change was carried through routing, so its effect on the
final slack is not known.
