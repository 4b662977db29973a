Run 033: the call at 873d379, and the cells that drove nothing
===============================================================

``make signoff`` from an empty build folder at 873d379, with the pinned thread
counts of the Makefile, from 21:52:31 to 23:59:41 (2 h 7 min). Its log and
build were read after it ended; the figures below come from that log, the
sign-off reports and the stage logs. A scratch run of the top's ECO stage with
the mended script at 9e420b8 followed, on this call's routed top.

Partition
---------

``harar_part``: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and
faults not applicable), record included. Figures of its sign-off run: setup
+0.329 ns, hold +0.0567 ns, cell area 667,010 um2, wire 2.224 m, power
15.427 mW over the bench's steady window.

Top
---

Detailed routing took 29 min 32 s and the ECO stage 25 min 52 s. The ECO
stage ended after its second round (``6_1_fill.log``):

=====================  ===============  ==============  ==============
Round                  setup slow (ns)  hold slow (ns)  hold fast (ns)
=====================  ===============  ==============  ==============
before                 -1.296           -0.397          -0.127
1                      -0.464           -0.174          -0.078
2                      +0.016           +0.027          +0.049
=====================  ===============  ==============  ==============

Round 1 trimmed 14 padding chains, fed 45 groups of clock pins, buffered the
clock gate ``clock_clone_33_gate`` (FLW-0898), delayed the clocks of 55
registers for setup and inserted 347 hold cells; round 2 fed four port
registers from higher up the tree and inserted 74 hold cells.

``harar_rot``: SIGNOFF FAIL, 30 checks passed and one failed, record:
``power_mw`` 66.411 against 4.6789 in ``runs/signoff.csv``. That recorded
figure came from the scratch layout of run 032, whose build had no
partition sign-off, so its power counted the top's own cells only (their
share in this call is 4.592 mW). Slack, clocks, electrical (the clock gate's
output now within its limit), LVS, DRC, antenna, IR and the rest passed.
Figures: setup +0.0155 ns, hold +0.0266 ns, cell area 744,300 um2, wire
4.537 m, 49,230 timed endpoints.

``signoff run signoff/harar_rot.toml --only power --record`` on this call's
final top (82 s) wrote ``power_mw`` 66.4109, committed in 9e420b8.

Own checks after sign-off
-------------------------

All passed but the flat timing of both levels:

- flat timing: every mode and corner met (setup +0.015 ns slow, hold
  +0.027 ns slow and +0.044 ns fast), but the check failed on three drivers
  that the sign-off extraction does not hold: ``clock_spread_63/X``,
  ``eco_clock29544/X`` and ``eco_clock29545/X``. Each drove a net with no
  load. ``clock_spread_63`` had lost its loads to the padding trim of round
  1; the two ``eco_clock`` buffers, inserted in round 1 for one and two clock
  pins, lost them when round 2 fed ``g_history[0].u_history_unit.block_grant_reg``,
  ``g_history[1].u_history_unit.block_grant_reg`` and
  ``u_framer.buffer_full[0]_reg`` from ``clknet_3_6_0_u_framer.framer_clk_regs``.
  The clock skew part failed with it, on the same drivers.
- power: idle standard cells 7.73% of full load (4.839 of 62.561 mW), partial
  load 38.38% (25.488 of 66.411 mW); IR at 1.25 times full load 0.1667% on
  VDD and 0.1663% on VSS; gated flops 99.48% over the chip; memories from
  their counted accesses 15.048 mW at full load.
- scan shift (20 chains), four-state reset, SRAM enables on the RTL and the
  final netlists, power table: pass.

The mend
--------

Each ECO round now removes a buffer or delay cell whose output drives
nothing, with its output net, routes the net at its input again, and goes on
up the chain (FLW-0899, FLW-0900; 9e420b8). Scratch run of the stage at
9e420b8 on this call's routed top (``do-6_1_fill``, 11 threads, as in the
call), 34 min 54 s:

=====================  ===============  ==============  ==============
Round                  setup slow (ns)  hold slow (ns)  hold fast (ns)
=====================  ===============  ==============  ==============
1 (removed 1)          -0.465           -0.176          -0.078
2 (removed 4)          -0.013           +0.029          +0.049
3                      -0.007           +0.068          +0.051
4                      +0.018           +0.068          +0.050
=====================  ===============  ==============  ==============

Round 1 removed ``clock_spread_63``; round 2 removed ``eco_clock29544`` and
``eco_clock29545`` and then the two repair buffers that had fed only them
(``wire26275``, ``max_length26276``). An OpenROAD session that lists every
output whose net has no load found three in this call's final top and none
in the scratch result. Sign-off was not run on the scratch result; the call
at 9e420b8 (run 034) judges the mended stage.
