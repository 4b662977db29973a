A make signoff on the mended RTL, stopped in the top's ECO stage (commit 78d7be1)
================================================================================

``make signoff`` was called at 04:19 UTC in a fresh clone of commit 78d7be1
with an empty build folder. That commit holds the five port mends (ring
framing after a ring reset, a stopped slot's lane words, records 68 cycles
apart, ``DISC_SHIFT`` once per close, the gap flag kept over a start), the
``mbist_faults`` run and two flow changes against run 028: the top's detailed
routing runs no antenna passes and leaves its antennas to the ECO stage, and
the ECO stage ends only with every clock pin and antenna clean (f5931f1).
The thread counts were lowered by one or two to leave two cores for a
testbench build (``PART_CORES=13 TOP_CORES=10 ROUTE_CORES=10 CHECK_CORES=3
SIGNOFF_CORES=12 POWER_CORES=6 MEMORY_CORES=10``). The call was stopped by
hand at 05:27, in the second round of the top's ECO stage, once the faults
below had been read and mended; it signs nothing off.

This machine ran about three times as fast as run 028's: the partition
reached its views in 16 minutes (run 028: 62).

Partition
---------

The partition's sign-off (3 threads) ran to its end beside the top::

    FAIL  slack        60 of 63 items passed, 1041 s
            fail hold/func/fast_1p32V_m40C: -0.003748 ns (at least 0), u_lane.replica[37]_reg/Q to job_code_phase[9]_reg/SCD; 1 of 12923 endpoints miss, by 0.003748 ns in all
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 15.422, recorded as 14.805 (within 0.296)
    SIGNOFF FAIL harar_part (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Setup was +0.329 ns, and every other check passed (DRC, LVS, IR, gate
simulation of all twelve runs, mutants with the survivors 91 and 99 of the
verification notes). The flow repairs hold with a margin of 0.1 ns on its
own estimate, and its ECO stage judged slew only. The power rose by 4%
because the loop engine now counts as busy for 68 cycles after each record
header, which keeps the root and loop clocks on.

Fixes: the partition's ECO stage now extracts both corners as sign-off does
and gives each endpoint under 0.05 ns of hold a delay cell at its pin
(c901444). A scratch run of that stage on this call's routed partition (8
threads) found 37 such endpoints, fast hold -0.118 ns before (the flow's
constraints, with their extra 0.25 ns at the memory inputs) and +0.051 ns
after, slow hold +0.175 ns, and its 110 rerouted nets ended with no
violation. The partition's power figure in runs/signoff.csv was renewed from
this call's final partition (``--only power --record``, dbd5624).

Top
---

The top's tree step ended at -0.595 ns, where run 028's ended at +0.402 ns::

    [INFO FLW-0846] u_hist0.u_macro taps clknet_1_0_0_clock_register_net_regs at 5.631 ns, 228 um away (target 4.361 ns).
    [INFO FLW-0846] u_hist2.u_macro taps clknet_1_1_1_clk_core at 1.962 ns, 510 um away (target 4.361 ns).
    [INFO FLW-0831] cts slow: setup WNS -0.595 ns, TNS -10.851 ns, hold WNS 0.128 ns, TNS 0.000 ns.

The worst path ran from hist0's read data to ``block_word_data[0]_reg``, with
hist0 clocked at 5.640 ns and the register at 4.296 ns. The memories' taps are
chosen before the shared tree steps move padding behind the clock gates and
trim the late chains (mean 5.511 ns then, 5.268 ns after), and within 300 um
of hist0 no ungated net came near the target at that time. Global routing
had no overflow and ended at -0.486 ns; the hold repair at the start of
detailed routing left -0.480 ns of setup and -0.053 ns of hold at the fast
corner.

Detailed routing (10 threads) took 16 minutes in one pass, with no antenna
pass::

    0o 33667, 1o 9091, 2o 8610, 3o 619, 4o 99, 5g 38, 6g 38, 7s 0

The ECO stage then found the router's antennas and repaired them in its
first round, as the change intended::

    [INFO FLW-0870] before slow: setup -0.425 ns, hold -0.455 ns.
    [INFO ANT-0002] Found 169 net violations.
    [INFO FLW-0872] Round 1 inserted 310 delay cells for hold.
    [INFO FLW-0873] Round 1 routes 928 nets again.
    [INFO FLW-0870] round 1 slow: setup -0.458 ns, hold -0.388 ns.
    [INFO FLW-0886] Round 1 leaves 0 groups of clock pins over 0.15 ns and 0 antenna violations.

Round 1's reroute went from 6,019 violations to none in five iterations, and
its antenna loop repaired 9 and then 1 more. The late clock of hist0 also set
the hold at its inputs, which a delay cell could not clear within setup. The
call was stopped in round 2.

Fix: after the shared steps, each memory's buffer is fed again from the
ungated tree net nearby (buffers and delay cells, up to 600 um away while the
nearest miss by more than 0.25 ns) whose final arrival comes closest to the
lead (17fafc0). A scratch tree step from this call's placement, at 2
threads, gave::

    [INFO FLW-0889] memory_clock_1 is fed again from delaynet_748_clk_core at 4.111 ns, 259 um away, in place of clknet_1_0_0_clock_register_net_regs at 5.099 ns (target 4.118 ns).
    [INFO FLW-0831] cts slow: setup WNS 0.342 ns, TNS 0.000 ns, hold WNS 0.119 ns, TNS 0.000 ns.

hist1 and the coefficient memory were fed again as well, within 0.01 ns of
the target; hist2 and hist3 kept their taps on the trunk, 2.6 ns ahead of
the mean, since no other ungated net runs within 600 um of them.

============================  ====================  ==========================
Top                           run 028               this call
============================  ====================  ==========================
tree step, setup (slow)       +0.402 ns             -0.595 ns (+0.342 ns with the fix, scratch)
global route, setup (slow)    +0.170 ns             -0.486 ns
detailed routing              4 h 0 min, 5 passes   16 min, 1 pass
antennas after the router     154, 18, 5, 2         169, repaired in the ECO stage
============================  ====================  ==========================

Not run: the top's sign-off, hand-off, flat timing and power checks. The
next call is at dbd5624.
