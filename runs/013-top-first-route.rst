Top: first clock tree and global route
======================================

We took the top from its placement through the clock tree to a first global
route, in ``build/top_dev`` at 5 threads, with the top's clock tree and
routing settings as committed in 4c2fa08 (before the reset bound below was
changed and the Metal3 adjustment added) and views of the placed partition.

The tree builder treats the four partitions' clock pins and every clock gate
as macro sinks and pads each branch to the partitions' insertion delay on its
own, which took 646 delay buffers in the first trial. The top's clock tree
hook therefore puts every register and gate of the core clock behind one
root buffer in the band, takes the memory clock pins off the tree and hangs
each on the tap nearest its target arrival, and then applies the partition's
steps (padding behind gates, cloned drivers). The tree step printed::

    [INFO FLW-0839] Moved 96 delay buffers behind 30 clock gates.
    [INFO FLW-0836] Cloned 67 clock drivers to hold every clock net to 8 sinks.
    [INFO FLW-0832] cts  slow  registers  5842  latency 4.943 to 6.284  mean 5.529  skew 1.341  memories 4.568 to 4.659
    [INFO FLW-0831] cts slow: setup WNS -2.878 ns, TNS -58.804 ns, hold WNS 0.124 ns

The setup miss was the reset port into the sample and ring sides' reset
synchronizers. Its bound of one core period counted from the port, whose
input delay stands on the tree's mean arrival (5.5 ns), so the tree alone
spent most of it. The assertion there is asynchronous, and the bound is now
one ring period (40 ns) in the functional and MBIST constraints.

The global route ran for 31 minutes and stopped with congestion::

    Metal5          696327        205164           29.46%             2 /  0 / 48
    Total          1910621        621936           32.55%             2 /  5 / 61
    [ERROR GRT-0116] Global routing finished with congestion.

An earlier attempt overflowed by 155 in about 140 gcells, nearly all of them
horizontal and short by one or two tracks, around the keep-out and the framer
east of it; the run above had Metal3 at 0.3 at global route. A later attempt
with Metal3 at 0.2 and Metal5 at 0.1 left one overflow, where the ring's
inputs cross the coefficient memory between its Metal5 straps; its log was
overwritten by the next run, so it is not in the table. The committed
settings now hold the next trial, Metal5 at 0.0 and a placement density of
0.45 (the framer's FIFO had packed to 60 to 90% in 50 um bins around the
keep-out at 0.55), which was still running when this record was written.

==================================  =================
Figure                              Top, ``top_dev``
==================================  =================
setup after the tree (slow, flow)   -2.878 ns (reset bound, since changed)
hold after the tree (fast, flow)    -0.009 ns
register latency, slow              4.94 to 6.28 ns
global-route overflow               61 (48 on Metal5)
==================================  =================

Open: the top has no routed layout, so its detailed route, GDS, sign-off run,
power and IR, and the chip's flat timing on final parasitics are not done.
The partition views used here are from a placed partition, not the routed one
of run 012.
