Partition: sign-off checks on the first routed layout
====================================================

We ran the sign-off command's layout and timing groups on the routed
partition of run 008 (``build/route_dev``, flow SDC before commit 9a8a861),
through a scratch copy of ``signoff/harar_part.toml`` that points at that
folder::

    signoff run build/route_dev/harar_part_route.toml \
        --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical

Lock, function, logic, power, IR drop, DRC and LVS were not run.

Placement, macros, grid, routing (0 router violations), antenna, corners and
parasitics pass. They are reported as failed only because the pending list
still holds their rows, which this run shows to be stale for a routed
partition. The rest is open:

====================================  ==================================================================
Item                                  Result
====================================  ==================================================================
setup, slow corner (func, mbist)      -0.285 ns, one endpoint: ``u_slots.mode[22]_reg`` to the root gate's enable
setup, typical / fast                 +1.390 / +2.012 ns
hold, slow / typical / fast           -0.041 / -0.032 / -0.067 ns (3, 10 and 92 endpoints); memory data inputs and ``smp_data`` into its port register
removal, fast corner                  -0.088 ns, ``rst_core_n`` to 9 reset pins
port registers against the mean       0.505 ns against 0.5 (3 of 2,252), ``cfg_ack_reg`` 3.755 ns against a mean of 3.25
clock latency / skew / slew           3.25 ns / 0.97 ns / 101 ps at typical
slew                                  331 pins over at the slow corner, worst ``_36570_/SCE`` 6.3 ns against 2.5
fanout                                30 clock buffers drive 32 pins, against 8
utilization                           58.0% against the plan's 52%
wire                                  2.08 m, 247,397 vias, nothing above Metal5
====================================  ==================================================================

Causes, as read from the reports:

- The slow setup miss is the root gate's enable, which is launched at the
  leaves and captured at the top of the tree, so it loses the whole 3.25 ns
  latency. The enable must come from a register clocked early (on the ungated
  clock near the gate) or the gate must move down the tree.
- The slew misses are the test enables (``SCE``) of the clock gates that
  synthesis inserted: ``test_mode`` reaches them through no buffer tree, since
  the flow does not repair a net held by case analysis. They need a buffer
  tree (``repair_design`` on that net, or a buffer per gate group).
- The fanout misses are first-level clock buffers with 32 sinks: the cluster
  size binds the leaves only. The tree needs a fanout limit on every level.
- The hold misses appeared only after extraction, so the repair margin of
  0.03 ns was too small for the memory inputs and the sample port.
- The utilization grew from 52.1% planned to 58.0%, because the tree uses
  2,060 ``sg13g2_buf_16`` (93,500 um2) and hold repair added about 1,600
  buffers. A smaller tree buffer and an outline that allows for the real
  growth are both needed.
