Partition: timing-driven global placement
=========================================

Global placement ran without timing until now, and the placed partition's
worst paths carried long unbuffered wires, such as the last three stages into
the state memory's input register::

     1    0.194    0.913    0.529    9.156 v _24529_/Y (sg13g2_a21oi_2)
     1    0.071    1.011    1.405   10.561 ^ _24535_/Y (sg13g2_nor2b_1)
     1    0.062    0.781    0.989   11.550 v _24536_/Y (sg13g2_o21ai_1)
                                    -3.881   slack (VIOLATED)

Timing-driven placement had been left off because it failed with scan flops
on this kit when they were replaced in OpenROAD. With the scan flops now in
the synthesized netlist it runs without trouble. Both runs below used one
copy of the RTL, so the difference is the placer's alone.

==============================  ==============  ==============
Figure                          plain           timing-driven
==============================  ==============  ==============
setup WNS after resize (ns)     -2.832          +0.285
setup WNS, detailed (ns)        -2.740          +0.309
setup TNS, detailed (ns)        -2,023          0
hold WNS (ns, ideal clocks)     -0.677          -0.621
cells after placement           32,396          32,160
buffers after placement         3,991           3,755
cell area (um2)                 624,179         622,024
global placement time           1 min 1 s       2 min 1 s
==============================  ==============  ==============

Both outlines are 1,875.5 x 937.4 um, and the floorplan check passes on the
timing-driven database (utilization 50.6% before the clock tree). The flow
now places with timing. Hold is with ideal clocks and was not repaired;
global routing and DRC were not run.
