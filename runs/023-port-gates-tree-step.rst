Port-register gates and clock buffer sizes, judged at the tree step
===================================================================

Run 022 left the chip's idle standard-cell power at 19.41% of full load
against 15%, and traced 3.06 of the top's 4.20 mW in idle to the ungated
register tree that ran to the partitions' port registers at both ends of the
band. The change of this run has three parts:

- RTL (commits 7e41c4c, 5abe72c, f993c5b): each partition's port registers at
  the top get a register-path and a model-path gate, reset by the partition's
  own reset copy. The model path's enable comes from two registers beside its
  gate (specification, Power; design review, port-register gates).
- Flow: every ``sg13g2_buf_8`` of the ungated core tree at both levels is
  resized to its load before the trim and the repair (``clock_sizing.tcl``),
  and the eight port gates are fixed below the coefficient memory before
  placement (``port_gates.tcl``).
- Outlines: both outline scripts take the frozen outline from the plan file.

Measure at the tree step
------------------------

The power check extracts routed wires only, so the change was judged on each
placed level's tree-step database (``4_1_cts.odb``) with
``tests/power/tree_step_power.tcl``: the placement's parasitics, the typical
corner, and the activity that the power check simulated on that same netlist
(``signoff run ... --only power -D odb=...``, which fails at extraction but
writes the activity first). On the databases of runs 019 and 020 it reads
0.603 and 3.690 mW in idle, against 0.594 and 4.204 mW at sign-off after
routing, so the top's figure grows by about 14% from the tree step to the
final netlist, and the chip ratio by about 1.2 points.

=====================================  ========  ========  ========  ========  ==========
Tree step, typical, mW                 top idle  top full  part      part      chip idle
                                                           idle      full      / full
=====================================  ========  ========  ========  ========  ==========
runs 019 and 020 (before)              3.690     4.567     0.603     7.244     18.19%
port gates placed by the placer,       2.503     3.377     0.603     7.244     15.19%
top tree sized
with the partition's tree sized        2.503     3.377     0.464     7.111     13.70%
gates moved to the register root       2.153     3.025     0.464     7.111     12.74%
after placement (timing failed)
gates fixed before placement,          2.568     3.441     0.464     7.111     13.87%
registered model enables (f993c5b)
=====================================  ========  ========  ========  ========  ==========

The ungated part of the top's tree went from 169 buffers and 3.06 mW (run 022,
final) to 157 buffers and 1.86 mW at the tree step, with 245 of its buffers
resized to ``sg13g2_buf_2`` and 40 to ``sg13g2_buf_4``. Its sinks at the east
end are now only the partitions' clock pins, the record port gate of
partition 2 and the clock pins of hist2 and hist3. Resizing the partition's
gated branches as well moved its mean latency from 3.2 to 4.1 ns and lowered
its full-load power as much as its idle power, so only the ungated trees are
resized.

The third row moved the gates to the register root after placement. Their
clock pins then came 2.6 ns early, the model-path enables came from the ports
and through the engine's phase logic, and the tree step read -5.223 ns on
those enables before repair and -1.339 ns after it, on a chain of 40
rebuffers that setup repair strung on the phase register's net. The
registered enables and the gates fixed before placement gave +0.337 ns setup
and +0.103 ns hold at the slow corner after the tree step::

    [INFO FLW-0886] Fixed 8 port clock gates at (1847.04, 1311.66) um.
    [INFO FLW-0882] Resized 245 buffers of the ungated clock tree to sg13g2_buf_2.
    [INFO FLW-0882] Resized 40 buffers of the ungated clock tree to sg13g2_buf_4.
    [INFO FLW-0831] cts slow: setup WNS 0.337 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns.
    [INFO FLW-0832] cts  slow  registers  5850  latency 4.725 to 6.502  mean 5.490  skew 1.777  memories 3.933 to 4.316  port registers 66 from -0.173 to +0.187

The last two rows differ by 0.4 mW in the top's idle power, although their
ungated sinks are nearly the same (119 and 129). The tree builder's result
moves by that much between placements, so we read the figures as about
13.7 to 13.9% at the tree step, and about 15% after routing if the growth of
runs 019 to 022 repeats. That is no margin, so the target stays open until the
routed figure.

The partition's tree-step database with its ungated tree sized gives setup
+0.451 ns, hold +0.100 ns (fast), a mean latency of 3.267 ns and port
registers within -0.079 to +0.076 ns of it (run 019: 3.179 ns, -0.122 to
+0.150 ns).

Full load in the power runs
---------------------------

The power check averages the whole bench run. In ``workload`` no lag memory
is accessed before 1.646 ms of 3.103 ms: the first half is MBIST and the
loading of the slots over the ring. The full-load figure that every ratio
divides by is therefore about half full load, and half setup. The memories'
count (``make memory-power``) gives 8.42 mW over the whole run and 15.05 mW
over its full-load part alone. A window for the power runs (the
configuration's ``power.from_ns``, from a time that the bench prints) would
measure full load as the specification defines it. It is not set yet.

Not run
-------

No level was routed in this run. The clean ``make signoff`` of commit
f993c5b was started in a fresh checkout after these trials.
