Top: first detailed route and first whole sign-off run
======================================================

We built the top from synthesis to GDS with the committed flow (commits
629e064 to becd7a1), on the routed partition of build p8 and its views, at 8
threads, and then started a whole sign-off run of it with ``--record``. The
machine was shut down while the run's DRC was still going, and the build
folder and the logs went with it. The figures below were read from the
reports while the run was going, so the tool's own lines are not quoted.

Route
-----

Global routing left no overflow with Metal3 at 0.2, Metal5 at 0.0 and a
placement density of 0.45 (run 013 had 61). The hold repair that the flow
runs after antenna repair had left the global-route session with an
inconsistent parasitics state (EST-0104), so the second hold repair now runs
at the start of detailed routing on the saved global routes
(``route_hold.tcl``). Detailed routing ended with no violation after 16
iterations and three antenna rounds, in about 50 minutes. The first GDS merge
left the partitions out, and the partition's GDS now joins the top's merge.

====================================  ==========================
Figure (flow's own reports)           Top, ``p8``
====================================  ==========================
setup after the tree, slow            +0.406 ns
hold after the tree, fast             +0.100 ns
global-route overflow                 0
setup at global route, slow           +0.355 ns
hold at global route, fast            +0.009 ns
hold after the second repair, fast    +0.054 ns
detailed-route violations             0
setup at the final report, slow       +0.018 ns
hold at the final report, slow        -0.291 ns
hold at the final report, fast        -0.171 ns
register latency, slow (mean, skew)   4.61 ns, 1.49 ns
utilization with the partitions       88.1%
cell area                             692,963 um2
====================================  ==========================

The final report's worst setup path ran from ``test_mode`` through a chain of
``sg13g2_buf_1`` cells with 1.2 ns of slew. Hold was lost between the
global-route estimate and the extracted layout, inside the framer.

Sign-off
--------

Lock, design, size, bench, coverage and mutants passed. LVS, placement,
antenna, structure, grid, equivalence, macros, parasitics, corners,
constrained, sdc, exceptions, routing, gate-level simulation, power, IR drop
and rtl met their limits and failed only because a pending row still named
them. Those rows are gone. These missed:

- electrical: the history memories' tied pins (``u_hist3.u_macro/A_BM[9]``
  at 2.706 ns against 0.5952 ns, ``A_DLY`` at 2.658 ns), 43 pins over their
  capacitance (worst ``output5919/X`` at 399 fF against 300 fF), and one
  memory read data output at 83.6 fF against 64 fF at the fast corner.
- slack: setup -0.4456 ns at the slow corner from
  ``u_framer.block_partition[0]_reg`` to ``block_entry[221]`` (24 endpoints,
  func and mbist); hold -0.385 ns slow, -0.228 ns typical and -0.134 ns fast
  from ``u_framer.side_word[98]`` to ``push_word[34]`` (72 endpoints, every
  mode).
- clocks: clock-pin slew of 230.7 ps against 150 ps at the typical corner on
  15 framer registers (worst ``u_framer.drain_select[7]_reg/CLK``).
- crossings: the top's eight crossings had no entry. They are now listed in
  the configuration with their schemes.

DRC had not finished when the machine stopped.

Fixes that followed
-------------------

- The tied memory pins shared tie cells grouped by the macro's corner, so one
  tie drove pins spread along the memory's edge. The top now groups them by
  pin position.
- The remaining slack, capacitance and clock slew misses need the extracted
  layout to diagnose. They were carried to the next build of the top.
