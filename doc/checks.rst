Checks
======

Scan shift simulation
---------------------

The chains are stitched after global placement, so we check them on the
placed netlist of each level. OpenROAD writes the netlist from
``results/3_place.odb``, and Icarus simulates it with the kit's cell models
and its SRAM models. The partition's run shifts its chains 0 to 3. The top
netlist instantiates the partition as a macro, which the top's run fills
with an empty module, so it shifts only the top's own chains 16 to 19. With
``--with-partitions`` it reads the placed partition netlist instead and
shifts all 20 chains through the top's ports.

The routed netlist is checked the same way. With ``--final`` the script reads
``results/6_final.v`` as the flow wrote it, with its clock tree and hold
buffers, and at the top with ``--with-partitions`` the routed partition
netlist as well. The chains are those of ``results/scan_chains.tcl``, which
is written at stitching, and the routed partition still matches it flop for
flop.

The bench holds ``test_mode`` and ``scan_en`` at 1 and the resets released,
and clocks one domain at a time with a 40 ns period while the other clocks
stay low. A flop of another domain in a chain therefore stops the chain.
Every chain of the running clock gets, in order:

- zeros for the length of the longest chain plus 8 cycles, which flush it
- a single one, whose arrival at ``scan_out`` gives the measured length
- an LFSR sequence of the same length as the flush, seeded per chain
- zeros until the sequence has come out

Inputs change 20 ns before the rising edge and ``scan_out`` is read 10 ns
before it. A chain passes when all of these hold:

- the measured length equals the number of flops listed for it in
  ``results/scan_chains.tcl``
- every ``scan_out`` value equals the ``scan_in`` value of that many cycles
  earlier, and an unknown value is a mismatch
- every listed flop, read by its instance name in 16 cycles once the
  sequence fills the chain, holds the bit that its place in the listing
  predicts

The last item holds the listing to the netlist. A listing with two
neighbors swapped passes the first two items and fails this one.

The chain listing is read line by line. Sourcing it in Tcl does not work,
because ``scan_chain(scan_in[0])`` runs ``0`` as a command.

We give the output of every flop in the kit's cell models a delay of 0.1 ns
(the script writes a copy into the build directory). With zero-delay
models, a flop whose clock passes through more buffers than its neighbor's
takes the neighbor's new value in the same time step and a bit is lost.
The placed netlist has no clock tree yet and shifts the same without the
delay. The routed partition does need it: with the kit's models unchanged,
its four chains measure 1,426 to 1,458 instead of 1,520 and every chain fails.

Usage
~~~~~

=================================================  ===========================================
Command                                            Result
=================================================  ===========================================
``make scan-shift``                                the partition, then the top with the
                                                   partitions in it
``tests/scan_shift/run.sh harar_part``             one level, with ``--odb``, ``--netlist``,
                                                   ``--chains``, ``--out`` and (at the top)
                                                   ``--with-partitions``
``make scan-shift-cases``                          the placed partition and the bad inputs
``make scan-shift-final``                          the routed partition, then the routed top
                                                   with the routed partitions in it
``tests/scan_shift/run.sh harar_part --final``     one routed level, with the options above
=================================================  ===========================================

A run prints one line per chain and ends with ``SCAN PASS`` or
``SCAN FAIL``. A missing database, netlist, listing or chain, a compile
error and an unread listing line all fail.

Results
~~~~~~~

On the placed databases of both levels (Icarus 13.0, one thread):

=========  ================  ========  ======  ========  ======
Level      Chain             Clock     Listed  Measured  Result
=========  ================  ========  ======  ========  ======
partition  ``scan_in[0]``    clk_core  1,520   1,520     pass
partition  ``scan_in[1]``    clk_core  1,520   1,520     pass
partition  ``scan_in[2]``    clk_core  1,521   1,521     pass
partition  ``scan_in[3]``    clk_core  1,519   1,519     pass
top        ``scan_in[16]``   clk_core  2,921   2,921     pass
top        ``scan_in[17]``   clk_core  2,921   2,921     pass
top        ``scan_in[18]``   clk_samp  274     274       pass
top        ``scan_in[19]``   clk_ring  484     484       pass
=========  ================  ========  ======  ========  ======

With the partitions in the top, chains 0 to 15 have the lengths of the
partition's own chains and all 20 pass. The partition run takes 40 to 55 s,
the top with empty partitions about 80 s and the top with the partitions
13 minutes.

On the routed partition (``tests/scan_shift/run.sh harar_part --final``),
the run takes 125 s:

=========  ================  ========  ======  ========  ======
Level      Chain             Clock     Listed  Measured  Result
=========  ================  ========  ======  ========  ======
partition  ``scan_in[0]``    clk_core  1,520   1,520     pass
partition  ``scan_in[1]``    clk_core  1,520   1,520     pass
partition  ``scan_in[2]``    clk_core  1,520   1,520     pass
partition  ``scan_in[3]``    clk_core  1,520   1,520     pass
=========  ================  ========  ======  ========  ======

The top has no routed netlist yet, so the top's half of
``make scan-shift-final`` fails with ``no netlist``.

The bad inputs are derived from the placed partition by the scripts in
``tests/cases/scan_shift``, and each must fail on its own chain:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Input
     - Outcome
   * - ``skipped_flops``
     - the middle flop of ``scan_in[1]`` takes its scan input from the flop
       11 places earlier
     - listed 1,520, measured 1,510, fail
   * - ``dropped_member``
     - one flop of ``scan_in[2]`` left out of the listing
     - listed 1,520, measured 1,521, fail
   * - ``swapped_members``
     - two neighbors of ``scan_in[3]`` swapped in the listing
     - lengths and output right, position mismatches, fail

Not covered
~~~~~~~~~~~

- Capture. ``scan_en`` stays at 1, so the functional inputs of the scan
  flops and the low level of ``scan_en`` are not exercised.
- Timing. The simulation has no delays apart from the 0.1 ns above. Shift
  timing is judged by sign-off in the shift mode.
- The routed top and the 16 partition chains through its ports, until the
  flow writes the top's ``results/6_final.v``.
- The bad inputs on the routed netlist. They are derived from the placed
  database only.

Four-state reset simulation
---------------------------

Icarus simulates the RTL of ``harar_rot`` (every file in ``rtl/``) with the
kit's SRAM and cell models in four states, so every flop starts unknown. The
three resets stay unknown until 1 ns and are then asserted together, before
the first clock edge. They are held for 1 us, the minimum length of every
reset, with all clocks running at their functional rates (``clk_core``
8.51 ns, ``clk_samp`` 244.37 ns, ``clk_ring`` 40 ns), and released together.
The run goes on for 6 us with samples flowing into the FIFO and one epoch
tick. No slot is started and no ring frame is sent.

The same bench runs on the routed netlists. With ``--final harar_part`` the
routed partition (``results/6_final.v``) replaces ``rtl/harar_part.sv`` in all
four instances of the top RTL, and ``--final harar_rot`` replaces the top RTL
with the routed top as well. The script copies each netlist and renames its
flattened SRAM instances (``\u_state_mem.u_macro`` becomes
``u_state_mem_macro``), so that the bench can name their pins, and gives the
flops the 0.1 ns output delay of the scan shift simulation.

From 100 ns after the reset to the end, every core cycle, each of these 66
control outputs must be 0 or 1:

=====================  ===================================================
Where                  Signals
=====================  ===================================================
top ports              ``obs_valid``, ``ring_out_valid``
each partition         ``cfg_ack``, ``mdl_ready``, ``trk_valid``
each of the 13 SRAMs   ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BIST_EN``
=====================  ===================================================

The partition and SRAM signals are read by hierarchical name. The data
outputs ``obs_data`` and ``ring_out_data`` may be unknown while their valid
is 0, so they are checked only while it is 1, which does not occur in this
run.

Samples are taken 2 ns after a core edge, and the ring and sample clocks
start 0.777 ns late, so no sample shares a time step with any clock edge.
A value read in the time step of an edge depends on the order in which
Icarus runs the events of that step.

The resets are asserted before the first clock edge on purpose. An edge
while a reset is unknown takes the functional branch of every flop, and the
next-state logic often gives a known value (an unknown ``case`` selects
the default), which hides a flop that has no reset value. With the resets
left unknown for 50 ns while the clocks ran, the lost-reset case below
passed.

The top-level testbench runs in Verilator, which has two states. There, a
reset held low from time zero never gives the synchronizers a falling edge,
so that bench holds the resets released for three ``clk_samp`` periods
before asserting them. In Icarus the change from unknown to 0 is a falling
edge, so this bench asserts them directly. A two-state simulation also
starts every flop at a known value, so it cannot show a missing reset
value at all.

Usage
~~~~~

=====================================================  ============================================
Command                                                Result
=====================================================  ============================================
``make reset-x``                                       the RTL as it stands
``tests/reset_x/run.sh --patch FILE``                  a scratch copy of ``rtl/`` with the patch
                                                       applied (``--rtl DIR`` for another copy)
``make reset-x-cases``                                 the RTL and the bad input
``make reset-x-final``                                 the routed partition in the top RTL, then
                                                       the routed top with the routed partitions
``tests/reset_x/run.sh --final harar_part``            one of the two (``--part-netlist`` and
                                                       ``--top-netlist`` for other netlists)
``tests/reset_x/run_cases.sh --final harar_part``      the routed partition and its bad input
=====================================================  ============================================

A run lists every control output that was ever unknown, with the number of
samples and the first time, and ends with ``RESET X PASS`` or
``RESET X FAIL``. A patch that does not apply, a compile error or a run
with no sample fails.

Results
~~~~~~~

The RTL passes: 66 of 66 control outputs unknown before the reset, all 66
known in 810 samples after it, in about 1 s. With the routed partition in all
four instances the result is the same, in 20 to 40 s. The routed top does not
exist yet, so ``--final harar_rot`` fails with ``no netlist``.

The bad input ``tests/cases/reset_x/mbist_lost_reset.patch`` drops
``bist_en`` from the reset of ``mbist_engine``. With it, ``A_BIST_EN`` of the
eight partition SRAMs is unknown in all 810 samples, because their engines
sit behind the partition's root clock gate, which stays off while no slot is
active. The five top SRAMs show it for 109 samples, until the first core edge
after the release.

The bad input of the routed partition is written by
``tests/cases/reset_x/lost_bist_reset.awk``, which ties ``RESET_B`` of the
flops ``state_bist_en_reg`` and ``lag_bist_en_reg`` to 1 in a copy of the
netlist. ``A_BIST_EN`` of all eight partition SRAMs is then unknown in all
810 samples and the run fails with 58 of 66 outputs known.

Not covered
~~~~~~~~~~~

- Optimism of the top RTL. An unknown condition of ``if`` or ``case``
  selects one branch, so an unknown can come out known. The partition runs
  as a netlist, the top only in RTL until it is routed.
- Each reset alone, and resets released in turn. The run asserts and
  releases all three together.
- Control signals other than the 66 above, except through them.
- Outputs after functional traffic (slots, ring accesses, MBIST runs), which
  the top-level testbench covers in two states.

Power and IR drop
-----------------

The sign-off command measures power and IR drop at each level but judges
neither the workload ratios, the clock gating nor the drop of both levels
together. Four scripts in ``tests/power`` do that from what the command
writes and from the final databases.

Workload runs
~~~~~~~~~~~~~

Each level's configuration names its power workload through the variable
``workload``, which is ``workload`` unless ``-D`` sets it, so a plain
``signoff run`` still measures the full load. ``make part-power`` and
``make top-power`` run the power check once per workload, each into its own
folder:

=========  ==========================================  =============================================
Workload   Command                                     Folder
=========  ==========================================  =============================================
idle       ``--only power -D workload=idle``           ``build/signoff/power/LEVEL/idle``
partial    ``--only power -D workload=partial``        ``build/signoff/power/LEVEL/partial``
workload   ``--only power,ir``                         ``build/signoff/power/LEVEL/workload``
=========  ==========================================  =============================================

The command simulates the bench run on the final netlist, with parasitics
extracted from the layout, at the typical corner (1.2 V) and the signed-off
period of ``clk_core``. The partition's figures are those of ``dut.u_part0``.
The whole bench run is averaged, including its setup (MBIST in ``workload``,
slot loading in ``partial`` and ``workload``), because the bench prints no
window. The make targets ignore the command's exit status, since a pending row
under which nothing fails turns a passing check into a failed run. The scripts
instead require every power item other than ``pending/*`` to pass and the
``total`` item to name the expected run.

Power budget
~~~~~~~~~~~~

``tests/power/power_budget.py`` reads ``power_mw`` and ``macro_power_mw`` from
each ``report.json``. At the top, ``macro_power_mw`` holds the five SRAMs and
the four partitions, and the partitions count at the power of the partition's
own run, whatever the top's workload. The script therefore takes the top's
SRAM power from ``power/instances.tsv`` (cells ``RM_IHPSG13_*``) and adds the
partitions back from the partition's run of the same workload:

===============================  ===================================================================
Figure                           Sum
===============================  ===================================================================
top standard cells               top ``power_mw`` less top ``macro_power_mw``
partition standard cells         partition ``power_mw`` less partition ``macro_power_mw`` (its two SRAMs)
chip standard cells              top standard cells + 4 x partition standard cells
chip total                       chip standard cells + top SRAMs + 4 x partition ``macro_power_mw``
===============================  ===================================================================

The chip passes when idle standard-cell power is at most 15% of full-load
standard-cell power and partial total power is at most 45% of full-load total
power. The partial standard-cell ratio is printed too. The script fails on a
missing or unreadable report, a power item that did not pass, a run of another
workload, runs of one level made on different databases, and a top whose
``instances.tsv`` does not list four partitions.

Clock gating
~~~~~~~~~~~~

``tests/power/gated_flops.py`` runs in ``openroad -python`` on each level's
``6_final.odb``. For every flop (``sg13g2_*df*``) it walks up from the ``CLK``
pin through buffers (``sg13g2_buf_*``, ``sg13g2_dlygate*``) to the first other
driver. A flop is gated when that driver is the ``GCLK`` pin of
``sg13g2_slgcp_1`` or ``sg13g2_lgcp_*``. The chip count is the top's own flops
plus four times the partition's, and at least 90% must be gated. The script
prints each level's flops by the driver found, so a clock reached through an
inverter or a mux shows by name.

IR drop at 1.25 times full load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/power/ir_budget.py`` reads the ``drop/VDD`` and ``drop/VSS`` items of
the full-load run at each level. A partition is fed from the top's grid, so
the drops add. We take the worst drop of the top and the worst of the
partition, although the two seldom fall on one spot. Static drop is linear in
the current, and the current at a fixed supply is linear in power, so the drop
at 1.25 times full-load power is 1.25 times the measured one:

    chip drop (rail) = 1.25 x (top drop + partition drop), at most 2% per rail

The levels' own limits (1.0% at the top and 0.6% in the partition, at full
load) are judged by the sign-off command.

IR map
~~~~~~

``tests/power/ir_map.py`` writes the full-load map of each level as a PNG
with plain Python (``zlib``), from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the full-load run. One panel per rail shows the drop
at every cell pin (worst in each pixel), with one colour scale from 0 to the
worst drop of either rail. Areas without a pin, such as the memories, are grey.
A missing file, an unreadable line or a voltage beyond the supply fails.

Usage
~~~~~

===============================  ================================================================
Command                          Result
===============================  ================================================================
``make part-power``              the partition's three power runs (6 to 15 minutes each on two cores)
``make top-power``               the top's three power runs, after the partition's whole run
``make power-budget``            idle and partial ratios over the chip
``make clock-gating``            flops behind clock gates over both levels
``make ir-budget``               the chip's drop per rail at 1.25 times full load
``make ir-maps``                 ``runs/harar_part_ir.png`` and ``runs/harar_rot_ir.png``
``make power-checks``            the four above, each run even after a failure
``make power-cases``             the scripts on their bad inputs
===============================  ================================================================

Each script takes its folders or databases as arguments (``--part``,
``--top``) and ends with a line ``NAME PASS`` or ``NAME FAIL``.

Results
~~~~~~~

The top has no routed layout yet, so no chip figure has been judged and every
script fails on the missing top. The partition figures below come from the
routed partition in ``build/p1/harar_part`` (commit f6363ff with the flow
changes of the working tree, 0 router violations), through a scratch copy
of the configuration that points at that folder. Run 010 gives the causes.

=========  ========  =======  ==============  ======================  ==============
Workload   Power     SRAMs    Standard cells  Standard cells vs full  Total vs full
=========  ========  =======  ==============  ======================  ==============
idle       1.351 mW  0.001    1.351 mW        15.7%                   15.4%
partial    4.754 mW  0.034    4.719 mW        54.7%                   54.0%
workload   8.802 mW  0.178    8.624 mW        100%                    100%
=========  ========  =======  ==============  ======================  ==============

- Clock gating: 6,065 of the partition's 6,080 flops are gated (99.75%). The
  15 others take ``clk_core`` straight from the port. With the placed top
  (6,196 of 6,600, 93.88%), the chip has 98.50%.
- IR drop of the partition at full load: 0.022% on VDD (0.264 mV) and on VSS
  (0.263 mV), so 0.0275% at 1.25 times, before the top's share.
- IR map: ``runs/harar_part_ir.png``.

Bad inputs
~~~~~~~~~~

``tests/power/run_cases.sh`` builds the report sets with
``tests/cases/power/make_reports.py``, whose figures are typed in so that the
expected ratios are exact, and doctors copies of the real runs and databases.

====================  ============================================================  =====================================
Case                  Input                                                         Outcome
====================  ============================================================  =====================================
``balanced``          typed reports, idle 10.4%, partial 42.5%                      pass
``idle_over``         partition idle at 2.5 mW                                      idle 22.9%, fail
``partial_over``      partition partial at 5.0 mW                                   partial 50.2%, fail
``truncated_report``  the partition's idle ``report.json`` cut after 200 bytes      cannot be read, fail
``wrong_workload``    the idle report in the partial folder                         not the run ``test=partial``, fail
``missing_top``       no top reports                                                top figures not known, fail
``ir_balanced``       drops 0.5% and 0.9%                                           1.75%, pass
``ir_over``           drops 0.7% and 1.0%                                           2.125%, fail
``ir_unreadable``     the top's drop item without its figure                        cannot be read, fail
``ir_map``            the partition's full-load run                                 pass
``truncated_voltage`` ``VDD.voltage.csv`` cut inside line 5,000                     cannot be read, fail
``gated``             the routed partition and the top                              pass
``ungated_clock``     every fifth partition flop on the ``clk_core`` port net       82.79% over the chip, fail
``missing_database``  no top database                                               fail
====================  ============================================================  =====================================

The gating cases use the placed top while the top has no routed database.

Not covered
~~~~~~~~~~~

- The chip's figures, until the top is routed and ``make top-power`` has run.
- Partitions 1 to 3. Their streams differ, but every run gives each partition
  the same slot count, so we take the power of ``dut.u_part0`` four times.
- Glitch power, which the zero-delay simulation leaves out.
- The drop where a partition's pins meet the top's grid. The sum of the two
  worst drops bounds it from above.
