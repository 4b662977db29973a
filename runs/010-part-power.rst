Partition: power of the three workloads and IR drop
===================================================

We ran the sign-off command's power check on two routed partitions, once per
workload, and its IR check on the full-load run. Both runs went through
scratch copies of ``signoff/harar_part.toml`` that point at the build folder
and take the workload from ``-D workload=NAME``::

    signoff run CONFIG --only power -D workload=idle --out .../harar_part/idle
    signoff run CONFIG --only power -D workload=partial --out .../harar_part/partial
    signoff run CONFIG --only power,ir --out .../harar_part/workload

The databases were the routed partition of run 008 (``build/route_dev``) and
its rebuild in ``build/p1`` (commit f6363ff with the flow changes of the
working tree, 0 router violations). Every power item passed on both, with all
pins annotated (111,916 on ``build/p1``). The full-load run on ``build/p1``
printed::

    PASS  power        3 of 3 items passed, 792 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 872 s
            note: static, with ideal supplies: VDD over its 76 pin shapes on TopMetal1; VSS over its 73 pin shapes on TopMetal1

The top was not run, because it has no routed layout, so none of the chip's
budgets is judged yet.

==================================  ====================  ==============
Figure (partition, typical, 1.2 V)  ``build/route_dev``   ``build/p1``
==================================  ====================  ==============
full load                           11.810 mW             8.802 mW
idle                                2.354 mW              1.351 mW
partial                             6.985 mW              4.754 mW
idle standard cells vs full load    20.2%                 15.7%
partial total vs full load          59.1%                 54.0%
clock tree delay buffers            337 ``buf_16``        346 ``buf_8``
flops behind clock gates            99.75%                99.75%
IR drop VDD / VSS at full load      0.034% / 0.036%       0.022% / 0.022%
==================================  ====================  ==============

The clock tree sets both ratios. We traced every tree buffer of
``build/p1`` to the first cell above it that is not a buffer and summed its
power from ``power/instances.tsv``:

=============================  =========  =========  =========
Tree buffers below             idle       partial    workload
=============================  =========  =========  =========
the ``clk_core`` port          1.134 mW   1.134 mW   1.134 mW
the root gate                  0.002 mW   1.316 mW   1.538 mW
unit and register gates        0.025 mW   0.463 mW   1.461 mW
=============================  =========  =========  =========

The buffers ahead of the root gate (94 of the delay buffers among them) run in
every workload and make 84% of idle power. Behind the root gate, the tree runs
whenever one slot is active, so 8 slots of 24 cost 86% of that tree's
full-load power. The smaller tree buffer of ``build/p1`` cut the idle ratio
from 20.2% to 15.7%, but the partition alone still misses 15%. The partial
ratio needs fewer buffers behind the root gate (gates lower in the tree, or
the delay buffers moved ahead of the unit gates) and not only a smaller tree.

The full-load figure is the average over the whole ``workload`` run,
including MBIST and the slot loading, in which the lane is quiet. It is
therefore lower than the power with all slots running, and both ratios come
out higher than they would over a window of full load alone.

The partition's drop is small because it draws under 9 mW. The top's own
drop, with all four partitions and its memories, sets the chip figure.

Not run or not checked: the top's power and IR runs, the chip's ratios,
partitions 1 to 3 (the power is that of ``dut.u_part0``), and glitch power.
