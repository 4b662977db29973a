RTL freeze: outlines
====================

We froze the RTL of both levels at commit 71c9446, the last commit that
changed ``rtl/``, once the partition had passed every check of its whole
sign-off run but one slew pin (run 014) and the top had been routed and run
through sign-off (run 015). The outlines below come from the floorplan step
of the committed flow, in the rebuild that started from a clean build folder
at commit 90e2331. The partition's lines::

    [INFO FLW-0803] Partition outline 1884.00 x 941.22 um, core 1863.84 x 926.10 um.

and the top's::

    [INFO FLW-0806] Die 3889.0 x 2627.1 um around partitions of 1884.0 x 941.2 um.
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3888.960 2627.100 ) um
    [INFO IFP-0101] Core BBox: ( 40.320 41.580 ) ( 3848.640 2585.520 ) um

==========  ======================  ======================  ==========================
Level       Die                     Core                    Area behind the outline
==========  ======================  ======================  ==========================
harar_part  1,884.00 x 941.22 um    1,863.84 x 926.10 um    546,036 um2 cells, 243,283 um2 memories
harar_rot   3,888.96 x 2,627.10 um  3,808.32 x 2,543.94 um  542,644 um2 cells in a 2,519,204 um2 band
==========  ======================  ======================  ==========================

The top's rows lie in the band between the partition rows only. The cell
areas are the floorplan step's estimates from the scan netlist with growth
for the tree and repair, not the routed areas.
