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
- ``p7`` (commit 4c2fa08): rows 4 um clear of the memories (NW.b1), lone
  clock gates moved onto their registers, capacitance repaired to 85% of each
  limit, a buffer for each scan-out port, and the RTL fix from the review of
  the root gate change (the state memory enable holds the gate for one
  edge). Whole sign-off run: lock, design, size, structure, placement, grid,
  antenna, bench, crossings, equivalence, RTL, macros, parasitics, corners,
  clocks, sdc, constrained, exceptions, routing, power, gate-level bench,
  LVS, IR drop, coverage, mutants and DRC pass (26 checks; the NW.b1 marker
  of p1 is gone). Open: hold at one input port
  (``cfg_req``, -0.102 ns fast), three data pins 3% over the slow slew limit,
  and ``scan_in[3]``, which the chain stitching had joined to its first flop
  without the port's buffer.
- ``p8`` (commit fdf6af1): slew repaired to 90% of each limit, every scan-in
  port buffered, and the data inputs repaired against a minimum 0.15 ns
  earlier in the flow. Sign-off of slack, clocks, electrical and DRC only: DRC is clean, slack
  passes in every mode and corner (setup +0.301 ns slow, hold +0.051 ns
  fast, func mode), clocks pass, and one memory data input
  (``u_state_mem`` ``A_DIN[59]``) is left at 0.618 ns slew against the
  memory's 0.595 ns at the slow corner. The other checks of p8 were not run
  when this record was written.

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

========================  ========  ========  ========  ========  ========
Figure                    p1        p4        p6        p7        run 009
========================  ========  ========  ========  ========  ========
setup slack               +0.287    +0.331    +0.123    +0.361    -0.285
hold slack (worst corner) -0.087    +0.006    +0.024    -0.102    -0.067
port skew (at most 0.5)   0.917     0.632     pass      pass      0.505
clock slew at typical     pass      180 ps    209 ps    pass      101 ps
fanout over 8             0         0         0         0         30
utilization (flow)        52.6%     52.9%     52.7%     52.6%     58.0%
register skew, slow       1.50      1.35      1.08      0.80      0.97 typ
(flow, ns)
========================  ========  ========  ========  ========  ========

Build p1 has 32,117 cells, of which 7,923 are buffers and 512 tie cells.

Power of the three workloads (sign-off power check, typical corner, the
partition ``dut.u_part0`` of the bench):

========================  ==========  ==========  ==========
Figure                    p1          p4          p7
========================  ==========  ==========  ==========
full load                 8.802 mW    8.764 mW    8.187 mW
partial                   4.754 mW    3.680 mW    3.321 mW
idle                      1.351 mW    1.351 mW    1.100 mW
partial / full            54.0%       42.0%       40.6%
idle standard cells /     15.7%       15.7%       13.7%
full standard cells
IR drop at full load      0.022%      n/a         0.029%
========================  ==========  ==========  ==========

Closing the root gate between blocks brought the partial load within 45%.
The idle power is the ungated part of the tree: the delay chains that pad
the ungated registers and the gates on the core clock to the deepest branch
toggle every cycle. Trimming the late chains and moving lone gates (``p6``,
``p7``) cut the tree's latency by 0.4 ns and brought the idle figure to
13.7%. These are the partition's own ratios; the chip's wait for the top. The
partition's IR map (``runs/harar_part_ir.png``) is now the one of build p7,
0 to 0.344 mV on VDD at full load, written by ``tests/power/ir_map.py``.

Not run or not checked: DRC on ``p4`` and ``p6`` (p7 is clean), the power of ``p6``, and
partitions 1 to 3 in power. The top has no routed layout, so no chip figure is final.
