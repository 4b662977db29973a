Two more calls on the mended RTL (commits dbd5624 and 0d150b7)
==============================================================

Both calls are ``make signoff`` from an empty build folder in a fresh clone, at
the Makefile's default thread counts (``PART_CORES=14 TOP_CORES=10
ROUTE_CORES=11 CHECK_CORES=4 SIGNOFF_CORES=14``). Neither signs anything off.

Call at dbd5624: the top's placement diverged
---------------------------------------------

Started at 05:32 UTC. The partition repeated run 029's figures up to its ECO
stage, which now also repairs hold on sign-off's extraction::

    [INFO FLW-0858] Before: hold 0.124 ns slow, -0.118 ns fast; 37 endpoints under 0.05 ns.
    [INFO FLW-0858] After: setup 0.338 ns slow; hold 0.175 ns slow, 0.051 ns fast.

The top's global placement then diverged. Its second timing-driven iteration
(iteration 801, overflow 0.195) kept the resizer's changes, 4,383 buffers
removed and 4,010 inserted, and from there the overflow rose to 0.87 and
stayed between 0.87 and 0.97 for 23,000 iterations while the density penalty
grew to 1e18. The call was stopped at 06:03. A scratch global placement from
its ``3_2_place_iop.odb`` repeated the divergence at 10 threads; with virtual
timing-driven iterations (``GPL_KEEP_OVERFLOW = 0``, 5 threads) it converged
in 706 iterations (overflow 0.0985, 2.85 m, 183 s). The top's flow takes that
setting (0d150b7); the resize step after placement repairs the design.

Call at 0d150b7
---------------

Started at 06:07 UTC. The top's placement converged as in the scratch run.

Partition (views at 06:27)::

    FAIL  antenna      0 of 1 items passed, 41 s
            fail nets: 2 nets break an antenna rule: net15074 on Metal2 at eco_hold17163/A (ratio 293.63, at most 200.00), net11539 on Metal3 at _22465_/B (ratio 242.47, at most 200.00)
    PASS  slack        63 of 63 items passed, 382 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL harar_part (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

The hold misses of run 029 are gone, but the ECO stage's reroute of 110 nets
left two antenna violations, and the stage only reported them. It now
repairs and routes again up to three times and stops on any that is left
(c051291). A scratch run of that stage on the same routed partition repaired
both (26 routing violations cleared in four iterations, 0 antenna violations
after; setup +0.335 ns, hold +0.052 ns fast). The partition's views from it
differ from this call's by up to 0.3 ps in some arcs, so the top's next build
will not repeat this one exactly.

Top. The memory taps on the final tree held every memory within 0.6 ns of
the registers' mean::

    [INFO FLW-0889] memory_clock_1 is fed again from delaynet_886_clk_core at 4.488 ns, 443 um away, in place of clknet_1_0_0_clock_register_net_regs at 5.470 ns (target 4.496 ns).
    [INFO FLW-0832] cts            slow  registers  5850  latency 4.861 to 6.277  mean 5.648  skew 1.416  memories 4.686 to 5.050  ...

The tree step ended at +0.333 ns, but its rebuffer-chain rounds (two buffers
in each of three rounds) left -0.145 ns on two endpoints. Global routing had
no overflow (5.17 m) and ended at -0.001 ns; the hold repair ahead of
detailed routing left -0.005 ns and -0.028 ns of fast hold. Cell area after
global route 717,069 um2 (run 028: 686,772).

Detailed routing took 50 minutes at 11 threads in one pass::

    0o 38866, 1o 10243, 2o 9510, 3o 788, 4o 195, 5o 117, 6o 74, 7g 64, 8g 64, 9s 0

Its 7th iteration spent 22 minutes on one worker: the report after the 5th
put 78 of 117 violations at the keep-out's north-west corner (x = 2,200 to
2,300 um, y = 1,350 to 1,450 um; Metal5 50, Metal2 42, Metal3 17, Metal4 8),
among them Metal3 shorts with VDD under the VDD strap at x = 2,290 um, and 29
at x = 1,550 to 1,600 um, y = 1,150 to 1,200 um.

The ECO stage repaired the router's 143 antenna violations in its first
round, but did not recover setup::

    [INFO FLW-0870] before slow: setup -1.610 ns, hold -0.570 ns.
    [INFO FLW-0870] round 1 slow: setup -0.356 ns, hold -0.269 ns.
    [INFO FLW-0870] round 2 slow: setup -0.016 ns, hold -0.067 ns.
    [INFO FLW-0870] round 3 slow: setup -0.146 ns, hold 0.026 ns.
    [INFO FLW-0870] round 4 slow: setup -0.084 ns, hold 0.073 ns.
    [INFO FLW-0870] round 5 slow: setup -0.093 ns, hold 0.073 ns.
    [WARNING FLW-0875] Setup, hold, clock slew or antennas still miss after 5 rounds of the ECO.

Rounds 3 and 4 each found one group of clock pins over 0.15 ns again. The
final report (flow extraction) gave +0.295 ns setup and +0.002 ns fast hold,
cell area 746,767 um2 (run 028: 703,945, so the record check's 2% will fail).

The make then re-ran the partition's failed sign-off ahead of the top's, as
its stamp demands, and was stopped at 08:45. The top's sign-off was run by
hand on this call's final top (``signoff run signoff/harar_rot.toml -j 14``,
own folder); its lines are below.

The top's sign-off on this call's final top (14 threads)::

    FAIL  slack        61 of 63 items passed, 107 s
            fail setup/func/slow_1p08V_125C: -0.093134 ns (at least 0), u_framer.block_count[1]_reg/Q to u_framer.head_data[24]_reg/D; 3 of 14903 endpoints miss, by 0.1903 ns in all
    FAIL  clocks       32 of 33 items passed, 149 s
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3477 ns (at most 1.2), u_framer.fifo_used[0]_reg/CLK at 7.117, mean 5.77; 19 of 1320 port registers over
    FAIL  lvs          10 of 12 items passed, 570 s
            fail shorts: 1 shorts: net22114 [_21786_/A (2629.20, 1086.75)] with _06533_ [_21807_/Y (2622.24, 1116.99)]
    PASS  gatesim      24 of 24 items passed, 209 s
    PASS  bench        17 of 17 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 599 s

Lock, design, size, placement, antenna, grid, structure, parasitics,
electrical, corners, equiv, crossings, macros, constrained, sdc, exceptions,
coverage, power, routing, ir and rtl passed as well. The gate simulation ran
all twelve runs, with the five port tests and the memory fault phase, on the
synthesized and final netlists of the top.

What is open: the top's setup in the ECO stage, whose later rounds gave back
the setup that round 2 had reached; the shift-mode port skew at the framer's
FIFO registers; the short found by LVS; the detailed router's worker at the
keep-out's north-west corner. The partition's antenna mend has not run in a
call. None of the project's own checks after the top's sign-off ran.
