Top: rebuild, route and a first post-route ECO
==============================================

We rebuilt the top from a clean build folder with the committed flow (commit
90e2331: tie cells grouped by pin, capacitance and slew repaired with 25% and
20% margins) on the partition views of the rebuilt partition (run 017, before
its slew ECO; the views after the ECO differ by at most 0.03 ps), at 8
threads. The flow's own figures:

=====================================  ==================================
Figure (flow's own reports)            Top, commit 90e2331
=====================================  ==================================
setup / hold after the tree            +0.364 ns slow / +0.100 ns fast
register latency after the tree, slow  4.34 to 5.54 ns (mean 4.88)
global-route overflow                  0
setup at global route, slow            +0.392 ns
hold at global route, slow / fast      -0.174 ns / -0.101 ns
hold after the second repair           -0.159 ns slow / -0.095 ns fast
detailed-route violations              0 after 17 iterations
antenna repairs after detailed route   4 (94, 12, 2 and 2 nets found)
utilization with the partitions        88.1%
=====================================  ==================================

The final report, on the platform's extraction, gives setup -0.763 ns and
hold -0.189 ns at the slow corner. Its setup paths are the test mode's
``sg13g2_buf_1`` chain into the clock gates, which only the flow's
constraints time, since sign-off holds ``test_mode`` constant in every mode.

The hold repair at global route found 618 endpoints, inserted buffers in
passes and ended with two. The endpoint it could not mend was
``g_history[0].u_history_unit.header[55]_reg/D``::

    3.907    3.907   clock network delay (propagated)     launch, record_data[55]_reg
    5.175    5.175   clock network delay (propagated)     capture, header[55]_reg
                    -0.159   slack (VIOLATED)

Launch and capture sit in one unit but are clocked 1.27 ns apart, with 7.7
ns of setup slack on the path. The resizer did not buffer it at any margin.

Post-route ECO trial
--------------------

A stage on the routed database (in the fill step) extracted as sign-off does
(the kit's via resistance, capacitance scaled by 1.12 slow and 0.88 fast),
then gave the clock pins over 0.14 ns of slow slew a buffer of their own (23
clock nets), repaired slew, capacitance, setup and hold on those parasitics,
put a delay cell before any data pin still short of hold, routed the 1,087
changed nets again and extracted once more::

    [INFO FLW-0831] route_extracted slow: setup WNS -1.469 ns, TNS -29.809 ns, hold WNS -0.243 ns, TNS -7.038 ns.
    [INFO FLW-0860] route_extracted: worst slew at 101.6%, worst capacitance at 116.1% of its limit.
    [INFO RSZ-0032] Inserted 237 hold buffers.
    [INFO FLW-0861] 553 cells added, moved or resized, 1087 nets to route again.
    [INFO FLW-0831] route_eco slow: setup WNS -0.223 ns, TNS -0.223 ns, hold WNS -0.421 ns, TNS -7.973 ns.
    [INFO FLW-0860] route_eco: worst slew at 123.8%, worst capacitance at 163.9% of its limit.

The setup miss before the ECO was the test mode's ``sg13g2_buf_1`` chain into
the clock gates, which only the flow's constraints time (sign-off holds
``test_mode`` constant in every mode). Seven resized buffers cleared it. The
rest got worse once routed: a buffer that the repair added
(``fanout20854``) drove 0.49 pF at 3.1 ns of slew, and hold from partition 3
into the history unit's record data fell to -0.421 ns. The repair judged its
own changes on global-route estimates, which the routed wires did not match,
and the stage ran one round. It stays out of the committed flow, and the top
was finished from the same routed database without it.

Whole sign-off run
------------------

We ran the committed configuration whole on this top with ``--record``
(75 minutes at 6 threads, an hour of it DRC). Lock, design, size, structure,
antenna, grid, placement, equivalence, bench, crossings (12 items, the eight
crossings of the top in func and mbist), coverage, parasitics, corners,
macros, routing, constrained, exceptions, sdc, power, gate-level simulation,
IR drop, LVS, rtl, mutants and DRC (the kit's deck with its extra rules,
the partitions and the kit's memories as black boxes) passed. DRC, levels
and record failed only because pending rows still named them, and those rows
are gone. These missed::

    OPEN  electrical   19 of 28 items passed, 359 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst _28380_/GATE 2.547 ns (at most 2.507), u_hist3.u_macro/A_MEN 0.6312 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst block_word_data[0]_reg/Q 348.4 fF (at most 300), g_history[3].u_history_unit.record_valid_reg/Q 319.6 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 4 pins over; worst block_word_data[0]_reg/Q 313 fF (at most 300), u_hist0.u_macro/A_DOUT[22] 71.26 fF (at most 64)
    OPEN  slack        52 of 63 items passed, 365 s
            fail setup/func/slow_1p08V_125C: -0.8636 ns (at least 0), g_history[3].u_history_unit.record_valid_reg/Q to g_history[3].u_history_unit.sram_addr[4]_reg/D; 8 of 14873 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.24326 ns (at least 0), u_framer.side_word[103]_reg/Q to u_framer.push_word[39]_reg/D; 68 of 14813 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.1159 ns (at least 0), block_word_data[167]_reg/Q to u_framer.block_entry[167]_reg/D; 55 of 14813 endpoints miss
    OPEN  clocks       30 of 33 items passed, 820 s
            fail slew/func/typ_1p20V_25C: 342.47 ps (at most 150), u_framer.drain_word[0]_reg/CLK; 16 of 6600 pins over

The shift and mbist modes miss alike. Against the first whole run (run 015),
the tied memory pins are gone from the slew list (the history memories'
``A_BM`` was at 2.706 ns), and capacitance fell from 43 pins over to 12.
Setup moved from the framer to the history unit's record valid flag, which
fans out to the memory address registers over a 320 fF net. Hold still
misses in the framer, where registers of one unit are clocked up to 1.3 ns
apart, and the framer's leaf clusters still give 342 ps of clock slew.

=================================  ====================  ====================
Figure (sign-off)                  run 015               run 018
=================================  ====================  ====================
setup WNS, slow                    -0.446 ns             -0.864 ns
hold WNS, slow / fast              -0.385 / -0.134 ns    -0.243 / -0.116 ns
slew pins over, slow               tied memory pins      4
capacitance pins over, slow        43                    12
clock-pin slew, typical            230.7 ps              342.5 ps
=================================  ====================  ====================

Own checks on the final layouts
-------------------------------

- Flat timing of both levels (``tests/flat_timing/run.py``, final netlists
  and sign-off parasitics of both): every path inside the partitions and
  across their edges passes in every mode and corner (hold +0.022 ns fast
  inside, +0.075 ns across at slow). The misses are the top's own, as above.
  Chip clock skew at the slow corner is 2.227 ns (latency 3.664 to 5.890 ns),
  within the partitions 0.863 ns, and ``CLOCK SKEW PASS``.
- Clock gating over both levels: 30,456 of 30,920 flops behind gates
  (98.50%), ``GATING PASS``.
- SRAM enables on the final netlists in the idle workload: none of the two
  partition memories and the five top memories is ever enabled,
  ``SRAM ENABLE FINAL PASS``.
- Power and IR (sign-off's power runs of the three workloads at both levels,
  each partition counted with its own run's power): the chip's idle
  standard cells take 13.746 of 42.132 mW (32.6%, at most 15%) and its
  partial load 22.773 of 42.867 mW (53.1%, at most 45%), ``POWER FAIL``. The
  partitions alone give 13.9% and 40.7%. The top's own standard cells take
  9.24 mW idle, 9.32 mW partial and 9.79 mW at full load, so they run in
  every workload. Their split by the clock tree was not measured. The IR
  budget passes: 0.1439% on VDD and 0.1947% on VSS over both levels at 1.25
  times full load (the top 0.088% and 0.128% at full load against its 1.0%,
  the partition 0.027% against 0.6%), ``IR PASS``.
- Scan shift through all 20 chains of the routed top with the routed
  partitions (two core chains of 2,921, sixteen partition chains of 1,520,
  the sample chain of 274 and the ring chain of 484): ``SCAN PASS: 20
  chains`` in 41 minutes of Icarus. The routed partition alone passes its
  four chains too.
- Four-state reset simulation of the routed top and of the routed
  partition: ``RESET X PASS`` for both.

Open
----

The top is not signed off. The next work is a post-route repair that holds
once routed (more than one round, or the repair's own routing of each change
before it is judged), the framer's leaf clusters, the history unit's record
valid fan-out, and the skew inside the framer's and history unit's branches
that leaves hold repair short.
