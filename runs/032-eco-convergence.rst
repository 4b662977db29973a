Run 032: the top's ECO stage made to converge on the routed top of the call at 07e737d
======================================================================================

Scratch runs only; no ``make signoff`` is described here. Every run below
started from the routed top (``5_route.odb``, ``5_route.sdc``) of the call at
07e737d (run 031), with that call's partition views and memory views, through
ORFS's ``do-6_1_fill`` target with the stage script of the named tree. Probes
were own OpenROAD sessions that read the same database, extracted as the stage
does (``extract_signoff``, slow 1.12 and fast 0.88) and read the arrivals with
signoff's ``::clock_arrival`` procedures. The flow changes that followed are
22ee9dc and 873d379.

Before the stage
----------------

Probe on ``5_route.odb``: setup -1.296 ns (slow), from
``u_framer.read_slot[0]_reg`` to ``u_framer.head_data[13]_reg``, where an
``sg13g2_nor4_1`` drives 0.077 pF at 2.03 ns of slew; hold -0.397 ns (slow) on
scan-data pins (``SCD``). Mean register clock arrival 4.958 ns (slow, 5,850
registers), 185 registers more than 0.7 ns after it. The framer's late
registers sit behind up to four padding chains in series (for example
``delaycell_12``, ``delaybuf_195`` to ``199``, ``delaycell_8`` and
``delaybuf_144`` to ``146`` ahead of ``u_framer.head_valid_reg`` at
5.887 ns).

Findings
--------

The stage at fc5a966 (one session, trims in round 1) repeated run 031's
scratch result to the last digit with 4 threads (run 031: 12): round 1 setup
-0.521 ns, hold -0.629 ns, mean 5.208 ns, 36 registers 0.9 to 1.1 ns after
the mean.

- The trim took chains' last elements. Ahead of ``block_word_data[176]_reg``
  it removed ``delaybuf_594_clk_core`` (``sg13g2_buf_8``, five loads) and left
  ``delaybuf_593_clk_core`` (``sg13g2_buf_2``) driving eleven pins: the
  branch's registers went from 5.777 to 6.297 ns, where the trim had counted
  on 0.186 ns earlier. That register then missed hold by 0.629 ns.
- Every branch came out about 0.10 ns later through the trunk
  (``clkbuf_1_1_0_clock_register_net`` 1.395 to 1.491 ns) with the trunk's
  wires unchanged (same shape counts), from the rerouted nets beside them.
- Without the trim (one session): round 1 gave -0.629 / -0.002 ns and fed 11
  registers from higher up the tree; at the end of round 2 the session read
  the mean at 2.788 ns and hold at -1.361 ns (1,253 endpoints), and round 3
  inserted 3,388 hold cells. A new session on round 2's database read the mean
  at 5.241 ns. The session's timing, not the layout, had gone wrong.

Runs of the mended stage
------------------------

===========================================  ===============  ===============  ==============
Round (tree)                                 setup slow (ns)  hold slow (ns)   hold fast (ns)
===========================================  ===============  ===============  ==============
before                                       -1.296           -0.397           -0.127
1, trim keeps the last element (one session) -0.555           -0.047           +0.007
2, own session                               -0.547           +0.046           +0.030
3, setup skew (window 0.2 ns) and drivers    -0.160           +0.057           +0.049
4                                            -0.068           +0.058           +0.048
5, skew window 0.4 ns                        +0.067           +0.058           +0.051
===========================================  ===============  ===============  ==============

Round 3 gave 13 registers a delay cell at the clock pin (mostly
``mdl_code_rate``, 5.10 to 5.13 ns against the mean 5.191 ns) and ten gates
over 0.5 ns of slew an ``sg13g2_buf_8`` (among them ``_16151_``, an
``sg13g2_and2_2`` at 0.915 ns into a long wire). Round 5 delayed
``mdl_code_rate[87]_reg`` and ``[95]``; its D path runs through five wire
buffers. Every round left no clock pin over 0.15 ns and no antenna violation.
Rounds 2 to 5 ran the stage's script as committed in 22ee9dc but for the start
round (an environment variable of the scratch copy) and a diagnostic report.

The result of round 5, finished to GDS (``do-6_report``, ``do-gds``), was
judged by signoff 1.6d in a clone at 22ee9dc whose build linked to it:

- ``--only size,placement,routing,power,slack,design --record``: slack passed
  but for the stale pending row; cell area 743,200 um2, wire 4.537 m, power
  4.679 mW (the top's own cells), setup +0.067 ns, hold +0.051 ns. These
  figures are the top's record in 873d379.
- ``--only clocks,lvs,electrical,antenna``: clocks passed (shift-mode port
  skew 0.878 ns at the slow corner, at most 1.2; functional 0.306 ns, at most
  0.5; clock-pin slew 96.6 ps), LVS at the top passed (0 shorts, 118,494
  instances and 32,933 nets compared; the item for the inside of
  ``harar_part`` wants the partition's sign-off, which that build did not
  hold), antenna passed, and electrical failed on one pin:
  ``clock_clone_33_gate/GCLK`` at 312.7 fF (at most 300) in every mode, a
  clock gate (``sg13g2_slgcp_1``) driving 1,190 um of wire to its one buffer.

That net was the same in the routed input. A last round with a buffer beside
the gate for the net, on the round-5 result: ``sg13g2_buf_8`` -0.860 /
-0.554 ns, ``sg13g2_buf_2`` -0.613 / -0.307 ns (one hold endpoint below 0;
the setup misses at ``mdl_code_rate`` registers behind that gate, now clocked
early). 873d379 puts the ``sg13g2_buf_2`` in every round where such a driver
is found, so that in a full stage the later rounds repair the move. No run
of the whole stage at 873d379 had ended when this record was written.
