Partition: clock tree, hold and power closure on routed layouts
===============================================================

Run 009 left the routed partition with setup, hold, port skew, clock-gate
test-enable slew, clock fanout and utilization open. We rebuilt the partition
from RTL to GDS in a series of build folders (``build/p1`` to ``build/p7``),
each time with every fix that the previous sign-off reports called for, and
judged each new clock tree at the tree and global-route stages before routing.
The sign-off command ran on each routed layout through a scratch copy of
``signoff/harar_part.toml`` that points at the build folder.

Changes and what they gained
----------------------------

- ``p1`` (commit f6363ff plus flow changes): tree buffers ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` instead of ``buf_16``; clock drivers over 8 sinks split by
  buffers; tie cells shared 8 to a cell (3,587 fewer); ``test_mode`` free in
  the flow SDC, so its net to the 329 clock-gate test enables is buffered;
  ``set_max_fanout 8``; repair margins 0.35 ns setup and 0.1 ns hold; outline
  growth allowance 20%. Whole sign-off run: setup, slew, fanout, LVS, routing,
  antenna, IR, power, gate-level bench and RTL equivalence pass. Open: hold
  -0.087 ns fast (17 memory data inputs), port skew 0.917 ns (the split
  buffers put registers in series behind two extra buffers), three scan ports
  without a buffer, one NW.b1 marker, and the equivalence against the
  synthesized netlist (its scan was declared at the synthesis stage).
- ``p2``: split buffers replaced by cloned drivers, hold margin 0.25 ns. The
  hold buffers took the utilization from 52.6% to 57.4% at global route, so
  this was not routed.
- ``p3``: hold margin back to 0.1 ns with 0.25 ns of hold uncertainty on the
  memory clock pins alone; delay chains ahead of a single clock gate moved
  behind it; a buffer alone behind a gate cloned with its gate (cloning the
  buffer alone loaded the gate's weak output and added 0.58 ns to the latest
  register).
- ``p4``: RTL change, the root gate closes between blocks, and the lag update
  holds it on until its memory enable falls (found by the SRAM enable check).
  Sign-off: slack passes in every mode and corner, equivalence passes.
  Open: port skew 0.632 ns, one clock pin at 180 ps, two scan ports.
- ``p6``: chains of delay buffers whose registers arrive on average more
  than 0.15 ns after the mean lose enough buffers to come back to it (49
  buffers in 18 chains). Sign-off: slack and port skew pass. Open: one clock
  pin at 209 ps at typical, one memory read-data pin at 69.5 fF, two scan
  ports.
- ``p7``: rows 4 um clear of the memories (NW.b1), lone clock gates moved
  onto their registers, capacitance repaired to 85% of each limit, a buffer
  for each scan-out port, and the RTL fix from the review of the root gate
  change (the state memory enable holds the gate for one edge).

The sign-off lines behind the open items of ``p6``::

    fail slew/func/typ_1p20V_25C: 209.49 ps (at most 150), state_mbist_fail_reg/CLK; 1 of 6080 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_state_mem.u_macro/A_DOUT[53] 69.51 fF (at most 64)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The clock pin was driven by a clock gate 215 um away with no buffer, because
the tree builder skips a gate with one sink. The scan-out ports lost their
buffers when the chains were stitched onto the last flop's functional net.

Figures
-------

Sign-off figures at the slow corner unless marked; the flow's own figures
are marked "flow".

========================  ==========  ==========  ==========  ==========
Figure                    p1          p4          p6          run 009
========================  ==========  ==========  ==========  ==========
setup slack               +0.287      +0.331      +0.123      -0.285
hold slack (worst corner) -0.087      +0.006      +0.024      -0.067
port skew (at most 0.5)   0.917       0.632       pass        0.505
clock slew at typical     pass        180 ps      209 ps      101 ps
fanout over 8             0           0           0           30
utilization (flow)        52.6%       52.9%       52.7%       58.0%
register skew, slow       1.50        1.35        1.08        0.97 typ
(flow, ns)
cells                     32,117      n/a         n/a         n/a
========================  ==========  ==========  ==========  ==========

Power of the three workloads (sign-off power check, typical corner, the
partition ``dut.u_part0`` of the bench):

========================  ==========  ==========
Figure                    p1          p4
========================  ==========  ==========
full load                 8.802 mW    8.764 mW
partial                   4.754 mW    3.680 mW
idle                      1.351 mW    1.351 mW
partial / full            54.0%       42.0%
idle standard cells /     15.7%       15.7%
full standard cells
========================  ==========  ==========

Closing the root gate between blocks brought the partial load within 45%.
The idle power is the ungated part of the tree: the delay chains that pad
the ungated registers and the gates on the core clock to the deepest branch
toggle every cycle. Trimming late chains (``p6``) removes some of them; the
idle figure of ``p6`` and ``p7`` was not measured in this run.

Not run or not checked: DRC on ``p4`` and ``p6`` (the NW.b1 fix is checked
only by the whole run of ``p7``), the power of ``p6``, and partitions 1 to 3
in power. The top has no routed layout, so no chip figure is final.
