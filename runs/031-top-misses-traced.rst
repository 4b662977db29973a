Run 031: the top misses of run 030 traced on its final databases (no call)
=========================================================================

No ``make signoff`` ran at this step. Everything below was read from run 030's
build at 0d150b7 (``/var/cache`` folder of that call), in OpenROAD sessions with
sign-off's slow-corner extraction (``parasitics/slow_1p08V_125C.spef`` of the
top's sign-off run) and sign-off's effective SDC of the named mode, in KLayout,
and in magic with the kit's ``ihp-sg13g2.magicrc``. The flow changes that
followed are fdd7a4f and fc5a966; pending rows 1ef7162.

Setup -0.093 ns and shift-mode port skew 1.348 ns: one late branch
--------------------------------------------------------------------

The failing path (func, slow) launches at ``u_framer.block_count[1]_reg``,
whose clock arrives at 6.920 ns against a mean of 5.770 ns over the 5,850
registers. Its branch runs from the framer's unit clock gate (GCLK slew
0.797 ns) through ``delaycell_12`` to ``delaycell_14`` and ``delaybuf_251`` to
``delaybuf_255`` (5.547 ns), then four levels of ``framer_clk_regs`` buffers
with up to 0.387 pF each (1.37 ns). The clock summary of run 030 gives the
drift of the latest registers from the tree step to the ECO stage::

    cts            slow  ... latency 4.861 to 6.277  mean 5.648 ... reset registers 1317 from -0.787 to +0.629 of the mean
    route_hold     slow  ... latency 5.103 to 6.587  mean 5.947 ... reset registers 1317 from -0.844 to +0.608 of the mean
    eco            slow  ... latency 4.827 to 7.117  mean 5.770 ... reset registers 1317 from -0.943 to +1.348 of the mean

The 30 latest registers at the ECO stage's end (shift mode, slow, 6.80 to
7.12 ns) all hang on the stage's own clock-pin buffers (``eco_clock29395`` to
``eco_clock29421``), in the framer and the history units' grant flops. In
shift mode ``test_mode`` takes ``rst_core_n`` past its synchronizers to every
register with a driven reset, so sign-off counts 1,320 port registers there
(``audit.tsv``: recovery from ``rst_core_n`` at ``u_framer.fifo_used[0]_reg``);
the ECO stage mended only the 359 functional ones.

Mend (fdd7a4f, ``flow/harar_rot/padding_eco.tcl``): at the start of each ECO
round, a chain of padding elements whose registers arrive on average more than
0.3 ns after the mean loses its largest elements down to about 0.15 ns. A first
version planned every chain on the same arrivals; a chain behind a gate below
another chain was then trimmed for the same excess twice, and on run 030's
final top it put ``u_framer.block_tail[1]_reg`` 1.16 ns early (hold -0.887 ns
at ``u_framer.fifo_entry[263]_reg/SCD``). Chains are now planned from the
largest register count down, each moving its registers' arrivals. The
registers that the reset port reaches in shift mode get the port registers'
clock mends outside 0.9 ns of the mean.

Trim alone on run 030's final top (func SDC, slow, no reroute; register data
pins only; own OpenROAD session)::

                         setup under 0.05 ns    hold under 0.05 ns
    before               4, worst -0.093        none
    0.3 / 0.15, nested   none                   12, worst -0.146      18 elements, 8 chains
    0.5 / 0.25, nested   none                   22, worst -0.172      9 elements, 4 chains
    0.3 / 0.1, not nested 1, worst -0.009       95, worst -0.910      56 elements, 24 chains

``u_framer.fifo_used[0]_reg`` then arrives at 6.617 ns (0.3 / 0.15). The hold
endpoints are left to the stage's hold repair. A scratch ECO stage on run 030's
routed top (``5_route.odb``, 4 threads) with fdd7a4f was started; its first
round took 7 elements out of 7 chains (0.127 to 0.344 ns), counted 1,312
shift-mode registers beside the 359 port registers, and inserted 424 hold
cells::

    [INFO FLW-0870] before slow: setup -1.610 ns, hold -0.570 ns.
    [INFO FLW-0870] round 1 slow: setup -0.528 ns, hold -0.250 ns.
    [INFO FLW-0886] Round 1 leaves 4 groups of clock pins over 0.15 ns and 1 antenna violations.

(run 030's round 1 on the same database: -0.356 ns and -0.269 ns). Round 2
took eleven more elements, and its detailed route stopped with a segmentation
fault in the router's pin access (``FlexGCWorker::Impl::initDesign`` under
``FlexPA::genInstRowPattern``): the router keeps its own copy of the design
between the stage's routes, and round 2 had destroyed cells in it. Only
round 1, before the stage's first route, trims now (fc5a966). A second scratch
run of the stage with fc5a966 was started; its result is not in this record.

The LVS short: two legal Via1 cuts read as one
-----------------------------------------------

Sign-off reported ``net22114 [_21786_/A]`` shorted with ``_06533_
[_21807_/Y]``. The two nets meet at nor3_1 ``_21808_`` (2618.88, 1115.10),
as its inputs C and B. The router reached both pins on off-track access
points, x = 2620.355 and 2620.765 um, with a Via1 each: the cuts stand
0.22 um apart, the kit's minimum, and the Metal2 pads 0.21 um. The routing is
the same before and after the ECO stage (``5_3_fillcell.odb`` and
``6_final.def``). A flood of ``_06533_``'s metal in the final GDS (KLayout,
Metal1 to Metal5 with their vias, 60 um clip) reaches only pin B of
``_21808_`` and the output of ``_21807_``. A magic extraction of a 50 um clip
of sign-off's ``extracted.gds`` (kit magicrc, ``ext2spice lvs``) puts pins B
and C of that instance on one node. The kit's magic input rule for Via1 to
Via4 is ``grow 5, grow 105, shrink 105, shrink 95, grow 95`` (nm): two cuts at
exactly 0.22 um, side by side, touch after the 0.105 um growth and stay one
contact. The layout is legal; sign-off's extraction joins the two inputs.

Mend (fdd7a4f): the top reads a build-time copy of the kit's technology LEF
with Via1 to Via4 spacing 0.23 um, so the router leaves no such pair. The
partition keeps the kit's LEF; its LVS passed in run 030. The pending row for
this item starts with ``tool:``. No own check of cut spacing in the final GDS
was written.

Record figures
--------------

``signoff run signoff/harar_rot.toml --only size,placement,routing,power,slack,design --record``
on run 030's final top (clone at 0d150b7, not committed) gave
``synth_cells=21196 cell_area_um2=7.4677e+05 wire_length_um=4.5134e+06
power_mw=4.4851 setup_slack_ns=-0.093134 hold_slack_ns=0.049756``. With
signoff 1.6d the top's power is its own cells only (the note says the
partition counts with what Liberty and ``power.macro_mw`` state, nothing
here); the recorded 63.893 mW of run 024 counted the partitions from their
own runs. Of the 4.485 mW, 1.014 mW is padding (``delaybuf_*``,
``delaycell_*``) and 1.793 mW other clock buffers, so a trim moves the figure
by more than the record check's 2%. The top's record must therefore be
renewed from the layout of the call that is to pass; it was not changed here.
A partition ``--only power`` on run 030's partition gave 15.428 mW (recorded
15.422).

CI and the call at 07e737d
--------------------------

``.ci/run`` on 07e737d in a fresh clone with an empty HOME passed, 12 of 12
steps, in 9 min 58 s (the call below ran beside it). ``make signoff`` from an
empty build at 07e737d started at 15:09 UTC in a fresh clone at the Makefile's
default thread counts. Its top ECO stage still trims in every round, so it was
stopped by hand at 16:31, in the top's ECO round 1, after the scratch run above
had shown the router crash after a round-2 trim.

Partition (its sign-off lane ended before the stop)::

    [INFO FLW-0858] Before: hold 0.124 ns slow, -0.118 ns fast; 37 endpoints under 0.05 ns.
    [INFO FLW-0858] After: setup 0.335 ns slow; hold 0.175 ns slow, 0.052 ns fast.
    FAIL  antenna      1 of 2 items passed, 196 s
            fail pending/*: nothing fails under the pending row harar_part:antenna: remove the row
    PASS  lvs          11 of 11 items passed, 483 s
    PASS  slack        63 of 63 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL harar_part (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=6.6701e+05 wire_length_um=2.2238e+06 power_mw=15.427 period_ns=8.51 setup_slack_ns=0.32921 hold_slack_ns=0.056723

So the partition's antenna mend (c051291) held in a call; the only miss is the
stale pending row, removed at 1571205.

Top, with Via1 to Via4 at 0.23 um: tree step +0.247 ns setup, +0.102 ns hold
(slow); global route -0.088 ns setup, no overflow, 5.22 m, cell area
721,044 um2; the detailed route took 28 min 54 s (run 030: about 50 min) and
ended with 0 violations. The ECO stage began at setup -1.296 ns and hold
-0.397 ns (slow; run 030: -1.610 and -0.570), took 26 padding elements out of
16 chains in round 1 and inserted 315 hold cells, and was stopped there. A
scratch ECO stage at fc5a966 on this call's routed top (12 threads), started
at 16:32, gave::

    [INFO FLW-0870] before slow: setup -1.296 ns, hold -0.397 ns.
    [INFO FLW-0883] Round 1: 360 registers on port paths, 1312 more on the reset port's paths in shift mode.
    [INFO FLW-0872] Round 1 inserted 315 delay cells for hold.
    [INFO FLW-0873] Round 1 routes 1158 nets again.
    [INFO FLW-0870] round 1 slow: setup -0.521 ns, hold -0.629 ns.
    [INFO FLW-0870] round 1 fast: setup 2.987 ns, hold -0.145 ns.
    [INFO FLW-0886] Round 1 leaves 2 groups of clock pins over 0.15 ns and 0 antenna violations.
    [INFO FLW-0872] Round 2 inserted 202 delay cells for hold.

    [INFO FLW-0870] round 2 slow: setup -0.477 ns, hold -1.188 ns.
    [INFO FLW-0870] round 2 fast: setup 3.009 ns, hold -0.323 ns.
    [INFO FLW-0886] Round 2 leaves 1 groups of clock pins over 0.15 ns and 0 antenna violations.
    [INFO FLW-0872] Round 3 inserted 57 delay cells for hold.

Round 1 took 36 minutes at 12 threads, most of it in the reroute; round 2
passed the point where the earlier scratch run crashed. Slow-corner hold gets
worse from round to round (-0.397, -0.629, -1.188 ns), so the stage as it
stands at fc5a966 does not converge on this top; the paths behind it were not
read. Candidates, none tried: the trim moving branches early against
neighbours that it left, and the shift-mode clock mends (buffers fed from
higher up the tree for up to 1,312 registers) moving registers early against
the data that they capture. Run 030's stage without either reached -0.016 ns
setup and -0.067 ns hold in round 2. The stage's end and sign-off on it are
not in this record.
