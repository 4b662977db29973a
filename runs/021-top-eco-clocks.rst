Top: ECO stage with clock-pin buffers, port registers and partition margins
===========================================================================

The ECO stage of commit e770bc7 (far clock pins buffered, early port
registers delayed, 0.10 ns of hold margin at the partitions' inputs) ran
again on run 020's routed database, in a scratch folder at 7 threads::

    [INFO FLW-0870] before slow: setup -0.728 ns, hold -0.285 ns.
    [INFO FLW-0877] Round 1 delayed the clock of epoch_tick_q_reg from 5.156 to 5.724 ns (mean 5.674 ns).
    [INFO FLW-0872] Round 1 inserted 245 delay cells for hold.
    [INFO FLW-0873] Round 1 routes 665 nets again.
    [INFO FLW-0870] round 1 slow: setup -0.315 ns, hold 0.019 ns.
    [INFO FLW-0870] round 1 fast: setup 2.675 ns, hold -0.020 ns.
    [INFO FLW-0872] Round 2 inserted 29 delay cells for hold.
    [INFO FLW-0873] Round 2 routes 83 nets again.
    [INFO FLW-0870] round 2 slow: setup 0.029 ns, hold 0.066 ns.
    [INFO FLW-0870] round 2 fast: setup 2.675 ns, hold 0.020 ns.

It put 44 buffers on groups of far clock pins (42 in round 1), and 42
buffers and 15 resized cells on data nets. The final report gives setup
+0.371 ns and hold +0.013 ns on the platform's extraction, cell area 706,072
um2 (run 020: 703,138) and 88.2% utilization.

Sign-off, in part
-----------------

A whole run did not fit in the session, so only parasitics, slack, clocks and
electrical ran (``--only``, 4 threads), from a second worktree whose build
folder held this database:

=====================================  ====================  ====================
Figure (sign-off)                      run 020               run 021
=====================================  ====================  ====================
setup WNS, slow                        +0.062 ns             +0.029 ns
hold WNS, every mode                   +0.035 ns             -0.040 ns (removal,
                                                             shift, fast)
clock-pin slew, typical                389 ps, 33 pins over  within 150 ps
registers on port paths, slow          over in func, mbist   0.837 ns early
                                                             (9 of 81)
slew, capacitance, fanout              pass                  pass
=====================================  ====================  ====================

The clock-pin slew is mended. Two misses remain, and both come from what the
stage does not see:

- Removal in shift mode at the fast corner, -0.040 ns at 3 endpoints:
  ``rst_core_n`` to ``u_top_mbist.g_engine[1].u_engine.phase[4]_reg/RESET_B``.
  The MBIST engines' registers now hang behind two of the new clock buffers
  (``eco_clock20930`` ahead of the MBIST gate, 0.33 ns), while the reset
  port's input delay counts from the mean register. The stage times the
  flow's constraints, which do not hold ``test_mode`` at 1, so the bypassed
  reset synchronizers' paths to the registers are not timed as in shift mode.
- Registers on port paths: 9 of 81 at the slow corner in func and mbist, the
  worst ``partition_reset_copy[3]_reg`` at 4.893 ns against a mean of 5.73
  ns. Sign-off counts the registers that the reset port reaches; the stage
  takes only those on data ports, as the flow's clock report does.

Own checks and power
--------------------

The top's power runs on this database (typical corner, own standard cells and
memories) gave 4.140 mW idle, 4.381 mW partial and 5.127 mW at full load.

The flat timing of both levels (final netlists, sign-off extraction of the
top from the run above and of the partition from its run 019 database)
passes in every mode: setup +0.029 ns, hold +0.098 ns at the slow corner and
+0.011 ns at the fast corner, +0.011 ns across the partitions' edges (run
020: -0.011 ns at two partition inputs). Clock skew passes. The flat session
does not show the removal miss of the top's own run. The cause of that
difference was not traced; one candidate is that the reset port's input
delay counts from the register nearest the mean arrival, which the flat
session takes over the registers of both levels.

With the partition's whole run repeated (SIGNOFF PASS, 29 checks, 4
threads, on run 019's database), the chip's power ratios were computed on
this build (``tests/power/power_budget.py``):

=====================================  ====================  ====================
Chip, typical corner                   run 018               run 021
=====================================  ====================  ====================
idle standard cells / full load        32.6%                 19.25% (6.515 of
                                                             33.840 mW)
partial total / full load              53.1%                 44.02% (15.218 of
                                                             34.574 mW)
=====================================  ====================  ====================

Partial load passes its 45%. Idle misses its 15% by 1.44 mW, all of it in the
top, whose own standard cells draw 4.138 mW in idle against 5.075 mW at full
load, so most of the top's power still does not follow the load.

Not run
-------

DRC, LVS, the bench, equivalence, crossings and the other whole-run checks
were not run on this database. The IR drop was not run on it either; the
first ECO build's whole run passed its IR check.
