Partition: rebuild and slew ECO
===============================

The build folder of the earlier runs was lost with its machine, so we
rebuilt the partition from a clean folder with the committed flow (commit
90e2331, 8 threads). The rebuild repeated build p8 exactly: the same cell
area (669,251 um2), slack and power, and a whole sign-off run that again
passed 27 checks and left one memory data input open::

    OPEN  electrical   25 of 28 items passed, 229 s
    SIGNOFF OPEN harar_part (not signed off): 27 passed; open: electrical; ...

Slew ECO
--------

The open pin is ``u_state_mem.u_macro/A_DIN[59]``, 4% over its slew limit
with sign-off's parasitics. The flow repairs slew to 90% of each limit on its
own extraction, which keeps a tenth of the kit's via resistance and no
capacitance scaling, while sign-off extracts with the kit's LEF resistance of
each cut and scales capacitance by 1.12 at the slow corner. The new stage
``flow/harar_part/slew_eco.tcl`` runs on the routed database in the fill
step. It extracts as sign-off does, buffers every pin within 15% of its
limit, routes the changed nets again and checks the result with a second
extraction. On the rebuild it printed::

    [INFO FLW-0850] Slew at u_state_mem.u_macro/A_DIN[59] is 0.6176 ns, 103.8% of its 0.5952 ns.
    [INFO FLW-0850] Slew at _33758_/A2 is 2.5070 ns, 100.0% of its 2.5074 ns.
    [INFO FLW-0850] Slew at u_state_mem.u_macro/A_DIN[56] is 0.5329 ns, 89.5% of its 0.5952 ns.
    [INFO FLW-0850] Slew at _33814_/A2 is 2.3189 ns, 92.5% of its 2.5074 ns.
    [INFO FLW-0853] 11 cells placed or moved, 21 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0856] The worst slew is now 68.3% of its limit.

Four buffers went in. The first extraction reordered the routed wires, and
the detailed router of this release then stopped on a wire that turns at an
extension (DRT-1010), so the stage copies every wire before extraction and
puts it back after. It also takes the clock nets' non-default rules off for
the ECO route, because the router read its own routed clock wires back as
about 4,300 spacing violations against those rules, which the kit's DRC does
not find.

The ECO ran at 4 threads in a copy of the build folder (``build/p9``), and a
whole sign-off run of that copy (through a scratch configuration named
``p9_part``) passed all 28 checks. Its only failure was ``record``, since
``runs/signoff.csv`` has no row for the scratch name. The copy then became
the partition of the build folder, and the committed configuration was run
whole on it with ``--record``.

==================================  ===================  ===================
Figure (sign-off)                   rebuild (no ECO)     with the slew ECO
==================================  ===================  ===================
setup WNS, slow                     +0.301 ns            +0.301 ns
hold WNS, fast                      +0.051 ns            +0.051 ns
pins over their slew limit          1                    0
clock-pin slew, typical             117 ps               117 ps
cell area                           669,251 um2          669,309 um2
power, ``workload``                 8.257 mW             8.257 mW
IR drop, full load                  0.0275%              0.0275%
DRC, LVS                            clean                clean
checks passed                       27 of 28             28 of 28
==================================  ===================  ===================

The partition's idle and partial workloads on the ECO'd layout gave 1.126 mW
and 3.362 mW. The routed netlist passes the scan shift simulation (four
chains of 1,520) and the four-state reset simulation.
