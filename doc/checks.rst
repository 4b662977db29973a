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
delay, but the routed netlist will need it.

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
- The routed netlist, with its clock tree and hold buffers. The check runs on
  the placed database until the flow writes a routed one.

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

===============================================  ===========================================
Command                                          Result
===============================================  ===========================================
``make reset-x``                                 the RTL as it stands
``tests/reset_x/run.sh --patch FILE``            a scratch copy of ``rtl/`` with the patch
                                                 applied (``--rtl DIR`` for another copy)
``make reset-x-cases``                           the RTL and the bad input
===============================================  ===========================================

A run lists every control output that was ever unknown, with the number of
samples and the first time, and ends with ``RESET X PASS`` or
``RESET X FAIL``. A patch that does not apply, a compile error or a run
with no sample fails.

Results
~~~~~~~

The check fails on the RTL as it stands, because Icarus 13.0 rejects three
constructs:

- ``sample_buffer.sv``: the assignment pattern ``'{default: '0}`` on an
  unpacked array
- ``lane.sv`` (``block_mark``) and ``loop_engine.sv`` (``status_mode``): a
  signal used before its declaration
- ``lane.sv``: a conditional of two ``phase_t`` values assigned to ``phase``
  without a cast

With these three changed in a scratch copy, the RTL passes: 66 of 66
control outputs unknown before the reset, all 66 known in 810 samples after
it, in about 1 s.

The bad input ``tests/cases/reset_x/mbist_lost_reset.patch`` drops
``bist_en`` from the reset of ``mbist_engine``. With it, ``A_BIST_EN`` of the
eight partition SRAMs is unknown in all 810 samples, because their engines
sit behind the partition's root clock gate, which stays off while no slot is
active. The five top SRAMs show it for 109 samples, until the first core edge
after the release.

Not covered
~~~~~~~~~~~

- Optimism of the RTL. An unknown condition of ``if`` or ``case`` selects
  one branch, so an unknown can come out known. A four-state reset
  simulation of the netlist would be stricter and is not run.
- Each reset alone, and resets released in turn. The run asserts and
  releases all three together.
- Control signals other than the 66 above, except through them.
- Outputs after functional traffic (slots, ring accesses, MBIST runs), which
  the top-level testbench covers in two states.
