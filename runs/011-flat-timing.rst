Flat timing of both levels on development databases
===================================================

We wrote the flat timing and clock skew checks (``make flat-timing``,
``doc/checks.rst``) and ran them on the best databases there were: the
rerouted partition (``build/p1``, with a sign-off extraction made by
``signoff run ... --only parasitics``) and a top after its clock tree
(``4_cts.odb`` of a development run against the same partition views), with
parasitics estimated from its placement. Every top figure below is an
estimate::

    tests/flat_timing/run.py --part build/p1/harar_part/results \
        --part-parasitics build/flat_dev/signoff_p1/parasitics \
        --top build/flat_dev/top_cts --top-stage 4_cts --out build/flat_dev/run2

The first attempt read the partition SPEF once per instance with
``read_spef -path`` under ``link_design -hier``. OpenROAD warned that the
hierarchical flow is in development, and every net that crosses a partition
edge came out without wire::

    [WARNING ORD-0011] Hierarchical flow (-hier) is currently in development ...
    Net harar_rot/harar_part/cfg_ack
     Wire capacitance: 0.0000

Standalone ``sta`` joined the levels (2.79 pF of wire on ``clk_core``), but
three of the top's exceptions matched nothing there, because it matches
regular expressions against escaped names::

    Warning 363: harar_rot.func.sdc line 81, pin '.*\.stage\[0\]_reg/D' not found.

We therefore link flat and join the SPEFs ourselves (``merge_spef.py``). The
first flat session also showed that ``6_final.v`` leaves out the antenna
diodes (215 in the partition of run 008), whose pins and wire nodes the SPEF
names (STA-1648 and STA-1650 warnings), so the netlists are now written from
``6_final.odb``.

On the placed top (``build/release2``) with the partition of run 008, the
core clock was still one unbuffered net of 478 pins at the top, and the
numbers meant little:

==============================  =====================  ======================
Figure (func, slow)             Placed top             Top after its tree
==============================  =====================  ======================
setup, all paths                -17.790 ns             -2.753 ns (4 endpoints)
setup, crossing paths           -6.778 ns              +0.128 ns
hold, all paths                 -30.381 ns             -0.057 ns (32)
core clock skew, chip           11.628 ns              2.089 ns
core clock latency, partitions  19.3 to 19.9 ns mean   5.66 ns mean
==============================  =====================  ======================

Inside the partitions the flat figures equal the partition alone to the
picosecond in hold (-0.057 ns slow, -0.087 ns fast) and are 24 ps better in
setup. The remaining setup misses are recovery paths from ``rst_core_n`` into
the sample and ring reset synchronizers at the top. The crossing hold misses
(-0.068 ns fast, 41 endpoints) are top ``cfg_addr`` and ``smp_data``
registers into the partitions' port registers. Both belong to the top's
timing repair, which the development run had not done yet.

The core clock's port reference is a partition register 0.129 ns (slow) and
0.252 ns (fast) after the mean of the top's own registers. The top's core
clock ports are therefore timed in the flat run from a reference that much
later than in the top's own sign-off session.

Not run: the routed top, which does not exist yet, and the typical corner.
