Partition: clock tree, hold repair and routing, first pass
=========================================================

We took the placed partition of run 007 (``3_place.odb``, LAGS = 12) through
the new stages: clock tree, setup and hold repair on the built tree, input
diodes, global route with antenna repair, detailed route and fill. The runs
used a copy of the release build folder and six threads::

    make part-cts part-grt part-route part-final BUILD_DIR=build/route_dev NUM_CORES=6

Clock tree
----------

The tree is built by the stock builder with at most 8 sinks a cluster, after
which ``clock_tree.tcl`` reads the constraints again with the tree built, so
that the port delays count from the new mean arrival, and repairs setup and
hold at both corners with a hold margin of 0.03 ns.

The first tree (buffers every 100 um) came out with a mean latency of 4.1 ns at
the slow corner. Every clock gate level gets a tree of its own, and the builder
then pads the shallow branches to the deepest one with chains of up to 23
``delaybuf`` cells. The root gate sits near the top of the tree while its enable
is launched at the leaves, so that check lost the whole latency::

    Endpoint: u_clocking.u_root_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
                                4.638    4.638   clock network delay (propagated)
                                0.682    9.192   clock network delay (propagated)
                                        -1.228   slack (VIOLATED)

We did not switch the padding off. Without it (``-no_insertion_delay``) the
latency still reached 4.0 ns on the deepest branches, while the port registers,
which sit on the ungated clock or one gate down, came out 1.7 to 2.4 ns ahead
of the mean, far outside the skew window for port registers. Buffers every
400 um instead of every 100 um shortened every branch by about 0.7 ns, and the
root gate's enable then met by 0.05 ns.

The setup repair then strung 40 ``rebuffer`` cells (``sg13g2_buf_1``) on the
side branch of that enable into ``u_registers.mbist_allowed_q_reg`` and left
it at -0.816 ns. ``clock_tree.tcl`` now removes every buffer of such a chain,
repairs setup without them and repairs hold again, which gave +0.025 ns.

Global route
------------

Before global routing, ``input_diodes.tcl`` puts an ``sg13g2_antennanp`` beside
each of the 135 input pins, since the abstract that the top routes against
carries no antenna data. ``global_route.tcl`` then repairs antennas with a ratio
margin of 30::

    [INFO FLW-0834] Placed 135 diodes at the input pins.
    [INFO GRT-0302] Inserted 15 jumpers for 14 nets.
    [INFO GRT-0015] Inserted 69 diodes.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO ANT-0002] Found 0 net violations.

The global route has no overflow on any layer (Metal2 55% used, Metal3 46%,
Metal4 22%, Metal5 13%), and timing at global route met at both corners, so we
started the detailed route.

Detailed route and finishing
----------------------------

The detailed route converged in seven iterations and 14 minutes (9,144, 2,341,
2,127, 63, 2, 2 and 0 violations). The antenna check after it found 8 nets,
which took 8 more diodes and a second route of 7 minutes, again with no
violation::

    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 66695 filler instances.

The routed wire is 2,079,763 um (Metal2 507,966, Metal3 735,847, Metal4
465,949, Metal5 369,999) with 247,403 vias, none on TopMetal1 or above.

The flow's SDC changed after the placement in this build folder, so ``make
part-final`` started again from synthesis. We stopped it during the clock
tree and ran the finishing steps alone on the routed database (ORFS
``do-finish`` and ``do-gds``). The logs and reports of stages 1 to 4 in that
folder therefore belong to the restarted run, not to this layout.

The final report extracts parasitics with the platform's single set of rules
and reads them at both corners::

    [INFO FLW-0831] final slow: setup WNS 0.066 ns, TNS 0.000 ns, hold WNS -0.081 ns, TNS -0.425 ns.
    [INFO FLW-0831] final fast: setup WNS 2.017 ns, TNS 0.000 ns, hold WNS -0.068 ns, TNS -1.680 ns.

Results
-------

Timing is given as WNS / TNS in ns, from the flow's own sessions with both
corners loaded, on placement, global-route and then extracted parasitics. Latency and skew
are the spread of the core clock's arrival over all 6,080 registers, at the
slow corner and then the fast one.

=============================  =============  =============  =============  =============
Figure                         placed (007)   clock tree     global route   routed
=============================  =============  =============  =============  =============
setup, slow                    +0.526 / 0     +0.025 / 0     +0.066 / 0     +0.066 / 0
setup, fast                    n/a            +1.792 / 0     +1.872 / 0     +2.017 / 0
hold, slow                     -0.616 ideal   +0.034 / 0     +0.044 / 0     -0.081 / -0.43
hold, fast                     n/a            +0.030 / 0     +0.031 / 0     -0.068 / -1.68
mean latency (slow, fast)      ideal          3.409, 1.641   3.434, 1.573   3.189, 1.386
register skew (slow, fast)     ideal          0.801, 0.401   0.942, 0.636   0.998, 0.430
memory clock pins (slow)       ideal          3.58 to 3.64   3.54 to 3.68   3.35 to 3.50
port registers from the mean   ideal          +0.24, +0.37   +0.27, +0.43   +0.34, +0.54
overflow                       n/a            n/a            0              n/a
router violations              n/a            n/a            n/a            0
cells                          30,851         34,405         35,086         35,094
standard-cell area (um2)       602,519        717,642        726,515        726,558
utilization                    50.6%          57.5%          58.0%          58.0%
=============================  =============  =============  =============  =============

The port register row gives the earliest and latest port register against the
mean at the slow corner. Cells leave out the 66,695 fill cells and count the
215 diodes as logic.

=============================  ===============  ===============  ===============
Clock tree setting             buffers 100 um   buffers 400 um   400 um, chains
                                                                 removed
=============================  ===============  ===============  ===============
setup before repair, slow      -2.507           -1.914           -1.914
setup after repair, slow       -1.228 / -71.7   -0.816 / -0.8    +0.025 / 0
mean latency, slow             4.114            3.409            3.409
register skew, slow            0.820            0.801            0.801
hold buffers                   910              1,132            1,132
standard-cell area (um2)       735,551          717,991          717,642
=============================  ===============  ===============  ===============

The tree holds 1,723 ``clkbuf`` and 337 ``delaybuf`` cells, all
``sg13g2_buf_16`` (93,500 um2, 13% of the cell area), and 324 dummy loads.
Hold repair added 1,132 delay cells after the tree and about 470 more at global
route, most of them on the memory inputs and on the scan inputs of the
``job_*`` registers.

Open
----

- Hold misses after extraction by 0.081 ns at the slow corner and 0.068 ns at
  the fast one, against +0.03 ns at global route. The endpoints have not been
  examined yet.
- The port registers sit up to 0.54 ns after the mean at the slow corner on the
  routed layout, outside a 500 ps window.

- The memory clock pins are balanced with the registers (3.6 ns) instead of
  arriving ahead of them, because the builder treats them as sinks of the
  root tree and pads them. The read paths still meet, and the hold buffers on
  the memory inputs stem from this.
- The tree uses ``sg13g2_buf_16`` for every buffer, including the padding. A
  smaller sink and delay buffer (``CTS_ARGS``, with every other flag repeated)
  is the next change for area.
- Register skew is 1.0 ns at the slow corner and the mean latency 3.2 ns.
- Timing in the flow reads one set of parasitics at both corners. The sign-off
  command was not run on this layout, so its timing, clock, electrical,
  routing and antenna checks are still to come.
- The flow's own IR report (vectorless, ORFS defaults) gives 4.9 mV on VDD
  and 6.8 mV on VSS. That is no sign-off figure.
- The hand-off views still come from ``3_place`` (``ABSTRACT_SOURCE``).
