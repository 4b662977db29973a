Verification
============

The top-level testbench ``harar_rot_tb`` checks the chip through its ports
against a reference written from the specification and the interface note.
It instantiates ``harar_rot`` once as ``dut`` and never looks inside it, so
partition 0 (``dut.u_part0``) is tested where it stands, by the same runs.
The bench is four files:

- ``tb/harar_ref_pkg.sv`` holds the arithmetic of a partition: the C/A and
  L2C generators, the carrier table, saturation and the loop engine with its
  lock monitor, mode changes and blend.
- ``tb/harar_rot_tb.sv`` holds the clocks, the sample generator, the epoch
  ticks, the ring host, the observation monitor, the reference state of every
  memory and slot, and the runs.
- ``tb/memory_models.sv`` holds the models of both SRAM macros. Each wraps the
  kit's behavioural core and can hold one output bit of one word at 0 or 1.
- ``tb/memory_fault_pkg.sv`` holds that fault, which the bench sets, and the
  instance name of every memory model.

The memory models stand in for the kit's in ``tb/run.sh`` and, as the
``model`` of both macros in the sign-off configurations, in every simulation
that sign-off makes of the bench, on RTL and on netlists.

The bench's tasks are methods of a class declared inside the module. Verilator
expands a module task at every call, which made a 58 MB C++ file, while a
class method is compiled once. A class method that writes a module variable
does not wake the continuous assignments that read it, so the methods write
copies of the driven ports and a module process copies them to the ports.

``tb/run.sh`` builds the bench in ``build/tb`` and runs every run, or the runs
named on its command line, and ends with a line ``N passed, N failed``.

Stimulus
--------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at ``+period_ns`` (8.51 ns), ``clk_samp`` at 244.37 ns and
``clk_ring`` at 40 ns, with first edges at 0.1, 37.31 and 13.93 ns so that no
edges of two clocks coincide.

Every run starts with the resets released for three ``clk_samp`` periods and
then asserts all three together (1.2 us, or the minimum of 1 us in
``resets``). The flops behind a reset synchronizer are reset by the falling
edge of the synchronizer's output. A reset held from time zero never makes
that edge in a two-state simulation, so those flops would keep their start
values. No output is judged before the first reset is released.

Samples
~~~~~~~

Each stream carries one code at a known carrier and code rate, so the bench
knows every sample. The generator advances on every ``clk_samp`` edge from
time zero, so resets never move it.

=======  ======================================  ===================================  ===================
Stream   Code                                    Carrier rate (2^-32 cycle/sample)    Code rate
=======  ======================================  ===================================  ===================
0        C/A, G1 all ones, G2 0x2E6              1,180,000                            0x4000_0000
1        L2C, CM 0x51EACF3, CL 0x2B40C51         1,443,001                            0x4000_0000 + 1,200
2        C/A, G1 all ones, G2 0x1A3              1,706,002                            0x4000_0000 + 2,400
3        L2C, CM 0x7F13A09, CL 0x0C377E4         1,969,003                            0x4000_0000 + 3,600
=======  ======================================  ===================================  ===================

I and Q are the chip sign times a 16-entry table of amplitude 4, plus noise of
-2 to 2 from a 16-bit LFSR per stream.

The bench counts samples from the first one that the FIFO takes after a
reset (interface note, Chip ports), so it knows the index of every sample in
its bank. A change of that edge shows as a mismatch of every record.

Epoch ticks
~~~~~~~~~~~

A tick is placed 140 ns after the ``clk_samp`` edge that wrote the sample
before the wanted mark. That sample has been read by then and the next one has
not been written, so the marked sample is known. Ticks are at least 260
samples (7,420 cycles) apart. A run asks for an epoch length in samples or for
the bank index of each coming mark.

Ring host
~~~~~~~~~

The bench is the rest of the ring. It sends one 8-byte request with hop count
0, waits for the response (40 us at most) and checks its hop count, operation,
address, tag and status, and the written data of a write.

Reference
---------

The reference follows the samples in ``clk_samp`` time. It fills 64-sample
banks with their marks, drops the filling bank on a sample gap and moves a
dropped mark to sample 0 of the next complete bank. At each complete bank it
serves pending starts (when the bank holds a mark) and runs every active slot
in slot order: carrier NCO and table, code NCO, replica register, LAGS
correlators with the epoch split, lag update, and at a mark the loop engine,
the record and the prompt history. At each tick it advances the coefficient
polynomials of every slot that is active or has a start pending and writes the
model rates. It keeps a copy of every state, lag and coefficient word with a
flag for words whose content is known. LAGS is a constant of the reference
package (12, the default of ``harar_part``). The bench cannot read the
parameter through the ports, so a change of the default must be made in both
places.

Where the specification leaves a choice, the bench takes the readings listed
in the reference model note: phases at the mark that closes the epoch, the
epoch number after the mark's increment, loop words left alone in OPEN, the
mode's own rate at a stop, the lock monitor in every mode, a stop kept over a
later hand over, code rates unsigned and carrier rates signed in the blend,
and the gap flag kept over a start.

Windows where the order is free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads of lag words and of the lane's state words return the value before or
after the current block's update, and a command that meets the head of a block
with a mark may be served in that block or the next. The bench keeps out of
those cases instead of accepting either answer:

- A quiet window starts once the lane, lag update and loop engine are done
  with the last block (8 + 68n + 4 + 160 cycles after it completes, n the most
  slots of one partition) and ends 2.5 us before the next block completes.
  Lag and lane words are read only there, and a read that a block completion
  overtakes is repeated.
- A command window starts when the last marked block is done and ends 5 us
  before the next tick. Slot commands, register writes while slots run, and
  reads of loop words and coefficients are made only there. A command that a
  marked block overtakes fails the run.

Some words have one answer at any time, and the bench uses them to load the
memory ports that the blocks and model passes use:

- The code settings and handover words (192 to 239) change only by register
  writes. The ``workload`` and ``stall`` runs read them continuously while
  blocks run, so the reads wait behind the lane and the loop engine at the
  state memory.
- Coefficient words 480 to 511 belong to no slot. The same runs write three of
  their halves right after every tick, so each write is queued behind the
  model pass for a different time, and read them back.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Check
   * - Epoch records (kind 1)
     - every word equal to the reference, in order per partition
   * - History blocks (kind 2)
     - every word equal to the reference, in order per partition
   * - ``obs_`` protocol
     - no word while ``rst_core_n`` is low; data and valid held while stalled; every record starts with a known kind and is whole
   * - Lag memory
     - ring reads in a quiet window equal the reference running sums
   * - State memory
     - lane words in a quiet window, loop and model words in a command window, the words of a stopped slot
   * - Coefficient memory
     - reads in a command window equal the reference polynomials, and the spare words read back what was written during a model pass
   * - Settings words while busy
     - reads of words 192 to 239 during block processing equal the reference
   * - ``SLOT_STATUS``
     - mode, start pending, command pending, lock count, locked, history index and gap
   * - ``ACTIVE``, ``EPOCH``, ``BLOCK``, ``TICKS``
     - equal to the reference
   * - Gains and settings
     - every register reads back what was written, and its reset value after a core reset
   * - Drop counters
     - ``RECORD_DROPS`` and ``HISTORY_DROPS`` equal what was lost, at the end of every run
   * - ``WORDS_SENT``
     - equal to the words taken since the last core reset
   * - ``SLOT_CYCLES``
     - 68 (``workload``)
   * - ``BLOCK_CYCLES``
     - 8 + 68 x 24 + 4 = 1,644 (``workload``)
   * - Ring responses
     - status, operation, address, tag and data of every response
   * - Record spacing
     - in every run, two consecutive epoch headers of one partition that reach ``obs_`` through an empty framer at least 68 cycles apart (below). Only the first miss of a partition is printed, the rest are counted
   * - Ring framing after a ring reset
     - every frame that leaves the node was sent, with its hop count decreased, and nothing is performed (``resets``)
   * - Lane words after a final record
     - a write answered OK holds when read back after the lane's last write-back (``closes``)
   * - ``DISC_SHIFT`` at a close
     - words 8s+4 to 8s+6 of the close all fit one shift, the old or the new (``closes``)
   * - Gap flag over a start
     - a flag pending on an IDLE slot (``SLOT_STATUS`` bit 15) is still pending after the start is served and is reported by the first record (``closes``)
   * - MBIST run length
     - busy and done status of every level against the run length (below)
   * - Memories after MBIST
     - probe words of every tested memory read zero (below)
   * - MBIST fault detection
     - a stuck bit in each memory in turn gives done with that memory's failed bit and no other, and a clean run follows (below)

The ``workload`` run prints the largest ``SLOT_CYCLES`` and ``BLOCK_CYCLES``
of the four partitions as ``FIGURE slot_cycles`` and ``FIGURE block_cycles``.
Every run has a watchdog of 20 ms of simulated time.

Record spacing
~~~~~~~~~~~~~~

A partition sends at most one record in any 68 cycles at ``trk_``, which is
not a chip port, so we judge the rule at ``obs_``. A partition's record
buffer at the top is passed to the framer FIFO as soon as its third word has
arrived, unless another record is being drained, and the FIFO feeds the
output register in order. With nothing ahead of it in the framer, a record
therefore leaves ``obs_`` a fixed number of cycles after its header reached
the top, and two such records of one partition are as far apart at ``obs_``
as they were at ``trk_``.

A header is taken to have found the framer empty when ``obs_valid`` was low
in each of the 16 cycles before its first cycle on ``obs_``. While
``obs_valid`` is low the output register loads in every cycle, so a word
ahead of the header in the buffers, the FIFO or a history block would have
left in that time. Only pairs of consecutive epoch headers of one partition
that both found the framer empty are judged, and a core reset ends the pair.
On the RTL each such header left ``trk_`` 10 cycles before it reached
``obs_``. We compared this once against the partition ports for the 1,640
such headers of ``closes``, and every one agreed.

- ``closes`` opens with partition 2 alone, slot 0 CLOSED and slot 1 OPEN,
  marks at sample 60, for three epochs and so before any history block is
  due. An OPEN close after a CLOSED one is the shortest pair, and every
  header of this phase finds the framer empty. The run fails unless at least
  three pairs are judged there.
- In the other runs the check judges the pairs that happen to qualify, such
  as the records of a partition that is alone in its slot time, or the first
  record drained in two consecutive slot times. Every run prints the least
  spacing and the number of pairs judged (``workload``: 479 pairs, least 68
  cycles, ``idle``: none).

Power windows
~~~~~~~~~~~~~

The three power runs each print ``FIGURE power_from_ns`` once, the time in
ns from which the sign-off power check averages them. Starts are served
together at the next marked bank, so in ``workload`` and ``partial`` the
figure is the completion time of the bank that serves the last pending
start. The block of that bank is the first that the partitions process with
every slot of the run. In ``idle`` it is the first marked bank, which begins
the idle epochs. The partitions start each block a few core cycles after the
bank completes in the bench, once its last sample has crossed the FIFO.

=========  ==========================================  ==============  ===========  =============
Run        Window starts at                            From            Run ends     Steady part
=========  ==========================================  ==============  ===========  =============
workload   the bank that serves all 96 OPEN starts     1,644,770 ns    3.103 ms     1.459 ms
partial    the bank that serves the 32 CLOSED starts   768,948 ns      1.200 ms     0.431 ms
idle       the first marked bank after the ring        80,802 ns       0.436 ms     0.355 ms
           checks
=========  ==========================================  ==============  ===========  =============

In ``workload`` the first close comes one epoch (280 samples) after the
window opens, so the first 68 us carry no records. The ``idle`` run sends its
ring frames and chains before the idle epochs, because the chains write state
words and would otherwise raise memory enables inside the window.

MBIST run length
~~~~~~~~~~~~~~~~

A run of a 512-word memory takes 10 x 512 + 4 cycles, and a level is done
when its longest memory is done, so every level takes 5,124 cycles. The bench
knows only that an access acted after the last byte of its request and before
the first byte of its response. A status read that ends before the earliest
start time plus 5,084 cycles must find the level busy, and one that begins
after the latest start time plus 5,164 cycles must find it done. Polling
starts 400 cycles before the end. A level alone is read about every 250
cycles, so a run that loses one March element of a 512-word memory fails at
the first read. With the five levels polled in turn the bound is about 750
cycles. The runs print the window in which each level finished.

Before a level runs alone, the bench writes data at word 0, at every
single-bit address and at the last word of its state and coefficient memories,
and the lag memory holds whatever earlier slots left there. Those words must read
zero afterwards, so an address bit of the engine that sticks leaves data
behind.

MBIST fault detection
~~~~~~~~~~~~~~~~~~~~~

The fault phase of ``mbist`` places a stuck bit in one memory at a time. It
follows the MBIST of every memory of the chip, while every slot is IDLE. At every
read edge the memory model compares the word read with the faulty one, and
while they match it holds that bit of its output at the stuck level. The
fault thus acts on every read of that word, functional or BIST, and on
nothing else. For each memory in the table below the run:

1. reads ``ACTIVE`` of every partition, which must be 0,
2. places the fault and starts the MBIST of the memory's level alone,
3. polls the level as for any run and expects done with the memory's failed
   bit and no other,
4. checks that the faulty word was read 5 times, as March C- reads every word,
5. removes the fault and expects a clean run of the same level.

A poll that finds the level busy accepts any of the expected failed bits
beside the busy bit.

===============================  ========  ==========  ====  ===  =====
Memory instance                  Register  Failed bit  Word  Bit  Stuck
===============================  ========  ==========  ====  ===  =====
``u_coef.u_macro``               0x4002    2           0     0    0
``u_hist0.u_macro``              0x4002    3           511   63   1
``u_hist1.u_macro``              0x4002    4           256   31   0
``u_hist2.u_macro``              0x4002    5           170   32   1
``u_hist3.u_macro``              0x4002    6           341   1    0
``u_part0.u_state_mem.u_macro``  0x0804    2           255   62   1
``u_part0.u_lag_mem.u_macro``    0x0804    3           0     7    0
``u_part1.u_state_mem.u_macro``  0x1804    2           0     56   1
``u_part1.u_lag_mem.u_macro``    0x1804    3           511   15   0
``u_part2.u_state_mem.u_macro``  0x2804    2           128   48   1
``u_part2.u_lag_mem.u_macro``    0x2804    3           287   23   0
``u_part3.u_state_mem.u_macro``  0x3804    2           85    40   1
``u_part3.u_lag_mem.u_macro``    0x3804    3           170   9    0
===============================  ========  ==========  ====  ===  =====

The memories are found by instance name, since the bench never looks inside
``dut``. Every memory model enrols its own path (``%m``) in the fault package
at time zero, and the run looks up each memory by the end of its path.
Synthesis flattens the SRAM wrappers, and the flow's netlists keep each macro
as one instance named after its RTL path (``\u_state_mem.u_macro`` in the
routed partition, ``\u_coef.u_macro`` and ``\u_hist0.u_macro`` to
``\u_hist3.u_macro`` in the routed top, as the timing reports of the runs
and the netlist copies of the reset simulation show). The sign-off gate
simulation writes its own flat copy of a netlist, in which every macro
instance is named ``\u_`` and its netlist name, so the partition's state
memory appears as ``u_u_state_mem.u_macro`` and, at the top, partition 0 as
``u_u_part0``. The package takes a level that begins with ``u_u_`` as one that
begins with ``u_``, so the same 13 names hold on RTL, on the partition's
netlist in all four partitions and on the top's netlist. A memory whose name
is not found, or is found twice, is never faulted, and the run fails on it:

.. code-block:: text

   BENCH FAIL 3873.9 ns: u_part0.u_lag_mem.u_macro cannot be faulted: no memory model named so

We ran it as follows:

- RTL: ``mbist`` passes, 2.91 ms simulated.
- A scratch copy of ``rtl/`` with ``bist_ren`` held at 0 in every engine
  (``rtl/mbist_engine.sv``): ``mbist`` fails at the first memory of the
  fault phase with
  ``BENCH FAIL 669233.9 ns: MBIST at 4002 reads 00000002 at 5189 cycles, after the run must end with 00000006``,
  and at each later faulty run.
- The following were run while the faults were a run of their own, with
  the same tasks, and have not been repeated on ``mbist``. With ``bist_ren``
  held at 0 only in ``u_part3.u_lag_mbist`` the run failed at the last
  memory. With the partition's RTL read with slang and flattened by Yosys
  (``proc`` and ``flatten``, no mapping) in place of ``harar_part`` in all
  four partitions, it passed with the macro instances named
  ``\u_state_mem.u_macro`` and ``\u_lag_mem.u_macro``, and again with the
  ``\u_u_`` names of the gate simulation. With the lag memory renamed
  ``\u_lag_mem.u_sram`` it failed with the line above for each of the four
  lag memories.

The fault phase has not been run on the synthesized or final netlists.

Runs
----

Each run is named by its plusargs (``+test=NAME``). Times are for the RTL on
one core.

.. list-table::
   :header-rows: 1
   :widths: 9 30 30 13 9 9

   * - Run
     - Drives
     - Checks
     - Covers
     - Sim
     - Wall
   * - workload
     - MBIST clears the memories, then all 96 slots start OPEN at one mark and run 21 closes, epochs of 280 samples, with rates that change at every tick; settings reads and spare coefficient writes throughout
     - every record and all 96 history blocks at the twentieth close, no drop, ``SLOT_CYCLES``, ``BLOCK_CYCLES``, settings words while busy, spare coefficients, MBIST run length
     - R4, second review 1
     - 3.1 ms
     - 5.1 s
   * - partial
     - 8 CLOSED slots per partition with loop gains, 6 closes
     - every record, a lag word, ``SLOT_STATUS``
     -
     - 1.2 ms
     - 1.4 s
   * - idle
     - ring frames that are refused, forwarded, broken or sent back to back and two chains of twelve requests to all four partitions (below), then no slot, samples flowing, 6 epochs
     - ``EPOCH``, ``BLOCK``, ``TICKS``, ``ACTIVE``, nothing on ``obs_``, the forwarded frames, a BUSY or a performed second request, every chained request taken and read back
     -
     - 0.44 ms
     - 0.4 s
   * - handover
     - one slot per partition that follows its stream; lock over 15 closes, then lock loss and a scheduled handover at one close; hand over now; a second scheduled handover; an OPEN start; ``obs_ready`` low for 8 cycles after the third word of each history block
     - records through lock, the simultaneous loss of lock and scheduled handover, the blend to OPEN without a phase step, the loop and blend words after the stop, history blocks read ahead into a full block buffer
     - R3, second review 2
     - 2.3 ms
     - 2.5 s
   * - slots
     - one, then two active slots per partition and three in partition 3 (C/A and L2C, spacing 1 to 4, CM and CL reloads, C/A period wraps and period counts that step within the run, an L2C chip count loaded at 10,232, five slots with carrier rates below zero), gains that move the rates at every close, one slot that follows its stream, ``obs_ready`` low in 20% of cycles at random
     - every record; lag sums, lane, loop and model words, coefficients; the lane words of each slot and every lag of one slot per partition after the stop, the chip count that passed 10,237 without a reload
     - R1, second review 2
     - 1.3 ms
     - 1.6 s
   * - stall
     - 24 OPEN slots in partition 0 and 2 in each other, marks late in their block so that the closes of partition 0 fall inside the model pass, settings reads and spare coefficient writes, ``obs_ready`` low from before the twentieth close to after the twenty-second
     - no mixed or partial block, the records received are expected ones in order, drop counters equal what was lost, exact records after
     - R2
     - 2.4 ms
     - 3.3 s
   * - stop
     - stops from CLOSED, BLEND and OPEN, a start withdrawn at once, a hand over, a stop and a hand over again to one slot each of partitions 2 and 3, refused commands and writes
     - final records, ``ACTIVE`` and ``SLOT_STATUS``, no record after the final one, the lane, loop and blend words after the stop, a restart from new words
     - R3
     - 1.1 ms
     - 1.2 s
   * - resets
     - each reset alone and all together at 1 us, in the cycles listed below, with slots running; the accesses around each reset go to every partition in turn
     - records after every reset (gap flag, first samples), ``obs_valid`` low from the assertion, the ring write's outcome, register reset values, ring framing after a ring reset inside a train of frames
     - R5, R6, second review 3 and 5
     - 2.4 ms
     - 2.7 s
   * - epochs
     - marks at samples 5, 0, 1, 15, 16, 63, 62, 31, 0, 63, 1 and 16 of their blocks, three or four active slots per partition (one L2C slot loaded at chip count 16,379, which wraps to 0), ``obs_ready`` low in 20% of cycles at random; one slot per partition stopped at a mark on sample 63 and one at a mark on sample 62, each with a later slot still running
     - every record, lag sums after the split blocks, every lag of the eight slots stopped at those marks
     - R9
     - 1.9 ms
     - 2.2 s
   * - wake
     - 4 idle epochs, then a slot that follows its stream starts with a handover scheduled three epochs on, beside two slots of partition 2
     - ``EPOCH`` and ``BLOCK`` while idle, the opening lag sums of the first block, the handover at its epoch
     - R11
     - 1.0 ms
     - 1.2 s
   * - mbist
     - a top MBIST start with a start pending in each partition in turn; MBIST refused with a start pending and with an active slot (both levels); partition 1 alone, with memory accesses and a start during its run; every other level alone; MBIST on all 13 memories; a stuck bit in each of the 13 memories in turn, each through an MBIST run of its level alone and then a clean run with the fault removed; five slots loaded again, three of them in partition 1; then every slot of the chip started and stopped once
     - refusals, busy status, run length, results, zeros after the run, done with exactly the faulty memory's failed bit, 5 reads of the faulty word, records of slots loaded again, a final record from each of the 96 slots
     - R12, second review 4
     - 2.9 ms
     - 4.0 s
   * - closes
     - partition 2 alone with an OPEN close after a CLOSED one, marks at sample 60; then 1, 3, 5 and 7 slots in partitions 0 to 3 (CLOSED and OPEN mixed) with ``DISC_SHIFT`` writes; then slot 0 alone, in each partition in turn, with lane word writes after its final records; then sample gaps; each write and gap placed at a chosen core cycle of a close (below)
     - every record, record spacing, one shift per close, accepted lane word writes kept, the gap flag kept over a start
     -
     - 3.9 ms
     - 5.3 s

The wall times are from one pass of ``tb/run.sh`` (without the build, with
TB_JOBS=2) while a layout run held 13 of the machine's 15 cores, 30.9 s for
the twelve runs. In the sign-off bench check of the partition the same runs
took 21.0 s together.

The stops in ``epochs`` are placed for the end-of-block job of the stopping
slot. At a mark on sample 63 or 62 the job waits for the slot's epoch job, 7 or
6 cycles, and its opening sums of every lag stay in the lag memory after the
stop. A fault in the end-of-block dump set that depends on how long the dump
waits shows in one of the two.

Accesses timed at an epoch close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``closes`` run places requests and sample gaps at chosen core cycles of
an epoch close. The bench sees only the chip's ports, so it predicts when
each event reaches a partition from its own edges:

=============================  ==================================================================
Event at the partitions        Predicted cycle
=============================  ==================================================================
last sample of a marked bank   5 core edges after the ``clk_samp`` edge that writes it
(the arrival)
``cfg_req`` of a ring write    3 core edges after the first core edge that follows the 12th
                               ``clk_ring`` rising edge after the request's first byte
``smp_gap``                    3 core edges after ``rst_samp_n`` is asserted
=============================  ==================================================================

Sample 0 of the first slot time is processed 17 cycles after the arrival.
The interface note bounds the FIFO's read (4 to 6 cycles) but none of the
other latencies, so the bench takes them from the RTL, as it takes the
FIFO's first sample. We compared each prediction once against the partition
ports on the RTL, and all agreed (255 arrivals, 44 requests, 6 gaps). The
target slot of partition p in the ``DISC_SHIFT`` sweep is its last active
slot, in slot time 2p, so that the four targets close 136 cycles apart and
one ring write can reach each.

A ring write reaches ``cfg_req`` at a ``clk_ring`` edge, so in one epoch it
can land only on offsets about a ring period (4.7 core cycles) apart. For
each falling ring edge within three ring periods of the aim the bench
predicts where the request lands, and it sends the write at an edge that
lands on an offset not reached yet. Before each ``DISC_SHIFT`` epoch and
each lane word round a sample reset at a varying sample moves the bank
boundaries against ``clk_ring``, so that the other offsets come within
reach. A sweep that leaves an offset unreached fails. With seeds 1 to 5 both
sweeps filled their ranges, the lane word sweep in 12 to 24 of its 28
rounds.

=====================  ========================================  ===================================================
Test                   Placement                                 Rule
=====================  ========================================  ===================================================
``DISC_SHIFT`` write   28 to 40 cycles after the mark sample     words 8s+4 to 8s+6 of the close fit one shift, 2 or
                       (marks at sample 0) of the targets of     9. The reference computes the close with both and
                       partitions 1 to 3, every offset reached   follows the applied rates, read as soon as the
                                                                 record has left and before the slot's next block.
lane word write        -9 to -3 cycles from the final header     a write answered OK holds when read back after the
                       at ``obs_`` (-1 to 7 from the header at   lane's write-back. ``REFUSED`` is accepted.
                       ``trk_``), slot 0 alone in the chip,
                       the partitions in turn, one final close
                       per round
sample gap             38 to 42 cycles after the arrival of      a flag left pending (``SLOT_STATUS`` bit 15) on the
                       the bank of partition 0 slot 0's final    IDLE slot is still pending after the next start is
                       close, through a 1 us sample reset, one   served, and the first record of that run has gap 1.
                       close per offset                          The final record may carry the gap or not.
=====================  ========================================  ===================================================

In the lane word rounds the slot that stops is the only one in the chip,
and the next partition's start is served at the same mark, so its final
header reaches ``obs_`` through an empty framer and the offset from its
header at ``trk_`` is known exactly. The run fails if that header queued.

Partition 0 takes no ``DISC_SHIFT`` write, because its target closes in
slot time 0, where the close reads the shift before any ring write that
starts after the arrival can reach it. Closes in later slot times wait for
the end-of-block job of the slot before, so their shift is read about 35
cycles after the mark sample.

The record spacing, the ring framing in ``resets`` and the three tests above
pass on the RTL.

Accesses and transfers at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's ``cfg_`` and ``mdl_`` registers at the top sit behind a
register-path and a model-path clock gate of their own, so every kind of
traffic has to reach every partition through them. The runs cover it as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Traffic
     - Partitions
     - Runs
   * - register writes and reads (gains, state and lag words, commands)
     - all four
     - ``slots``, ``idle``, ``resets``, and the slot loads of every run
   * - model rates taken and used by OPEN and BLEND slots, seen in their records
     - all four
     - ``workload`` (96 OPEN slots, rates that change at every tick), ``stall``, ``wake``, ``mbist``
   * - a request taken in the ring cycle in which the answer to the one before it, to the same partition, starts to leave
     - all four
     - ``idle``
   * - requests that change between the west (0, 1) and east (2, 3) ends of the band with no gap
     - all four
     - ``idle``
   * - the model engine back at a partition after 11 cycles, its shortest time
     - 0, 1, 2, 3
     - ``stop`` and ``stall``, ``mbist``, ``wake``, ``slots``
   * - model transfers to the four partitions in turn
     - all four
     - ``workload``
   * - a model write held back by the lane, so ``mdl_valid`` waits for ``mdl_ready``
     - 0
     - ``stall``
   * - an access in the first cycles after each reset ends
     - all four
     - ``resets``
   * - a core or ring reset in the middle of an access
     - all four
     - ``resets``

The ``idle`` run sends two chains of twelve requests, writes and then reads
of the same words, to partitions 0, 0, 2, 2, 1, 1, 3, 3, 0, 3, 1 and 2, with
gains and state words (200 and up) in turn. The ring node holds one access
from its request until its response starts to leave, so a request whose last
byte comes in that cycle or later must be taken. The bench first measures
the latency of each kind of access from single requests (from the last byte
to the first byte of the response, 11 ring cycles for gains and 12 for state
words), then sends each request so that its last byte comes
in the cycle in which the response before it is due. A request that still
comes earlier may be answered ``BUSY``, and then its read is not checked.
Every partition must take a write and a read within one ring cycle of that
response. On the RTL every chained request was taken, its last byte one
ring cycle before or in the cycle of the response before it, and every
partition took a write and a read in that cycle. The latencies depend on the
phase of ``clk_ring`` against ``clk_core`` when the chains run. Before they
were moved ahead of the idle epochs, every kind measured 12 ring cycles and
the requests came 0 or 1 ring cycles after the response.

The model engine takes 8 cycles for a slot and one for a partition with no
slot left in the pass, so it returns to partition p after 11 cycles when the
three partitions served in between have no slot there. The model-path gate
of p then closes for 9 cycles between two transfers that p takes at once.
Partition 0 meets this in ``stop`` (three slots) and ``stall``, partition 1
in ``mbist`` (three slots after the run), partition 2 in ``wake`` (two
slots) and partition 3 in ``slots`` (three slots in the second part).

Resets in detail
~~~~~~~~~~~~~~~~

- All three resets together at 1 us from the start state.
- ``rst_samp_n`` alone at 1 us, asserted 1.3 ns plus 0 to 9 core cycles after
  a ``clk_samp`` edge, which covers the write, the four-stage pointer
  crossing and the read. The sample at that edge never completes a bank, so
  the bank being filled is dropped whichever way the sample went. The next
  record of every active slot must carry the gap flag and match the reference
  exactly, so a stale or lost sample shows. With each of these resets a
  write to the settings word of slot 21 (used by no slot) of partition 0, 1,
  2 and 3 in turn reaches the core side around the release and must be
  answered OK and read back.
- ``rst_samp_n`` alone while the filling bank holds a mark. The epoch must be
  counted once (``EPOCH``) and the slot must close it once, at sample 0 of the
  next bank.
- ``rst_ring_n`` alone at each of 30 ring cycles of a write to a register-owned
  state word, in partition 0, 1, 2 and 3 in turn: either a whole OK response came before the reset and the word
  holds the new value, or no response came and the word holds the old or the
  new value. The next access must get its own answer.
- A train of eight frames for later nodes with no idle cycle between them
  runs through a ring reset of 1 us released at each of 12 ring cycles of
  the train. Frame A is the hop-5 write 15 10 10 08 10 77 77 77 and frame B
  the hop-7 read 07 4F 00 12 34 56 78 99, so bytes 2 to 7 of A and 0 and 1
  of B would form a hop-0 write of K1 in partition 0. Every frame that
  leaves the node must be one that was sent, with its hop count decreased,
  K1 must keep its value, and after an idle cycle a frame for a later node
  must be forwarded again.
- A request started 0 to 4 ring cycles after the ring reset's release is
  answered whole or ignored whole, and answered from 3 cycles on. Twenty
  resets give every start in every partition. The request writes the
  settings word of slot 20, which no slot uses, so it changes nothing for the
  slots that run.
- ``rst_core_n`` alone in mid-traffic, with slots running, a record held on
  ``obs_`` by ``obs_ready`` and a ring write pending. The reset is asserted
  1 ns after a ``clk_core`` edge, and ``obs_valid`` must be 0 at the falling
  edge that follows, so a region of the top that leaves reset late is seen.
  The write is answered OK or ``CORE_RESET``, accesses during the reset are
  answered ``CORE_RESET``, and after it every slot is IDLE and every register
  and counter reads its reset value.
- ``rst_core_n`` alone at each of 48 core cycles after the last byte of a ring
  write, two cycles to each partition in turn. A write to gain ``K2``, which the reset clears, must read 0 after, so
  a write performed after the reset is caught. A write to a state word, which
  the reset keeps, must hold the new value whenever it was answered OK.
- A write of gain ``K1`` whose request meets the release of ``rst_core_n``,
  in 16 steps of 20 ns to partition 0, 1, 2 and 3 in turn: answered OK and
  performed, or answered ``CORE_RESET`` and not performed.
- ``rst_core_n`` alone at 1 us, asserted 0 to 7 core cycles after a
  ``clk_samp`` edge, each followed by a slot started right after the release.
  Its first record must match the reference, which places the first sample at
  the fourth edge after the release.

SRAM enable rule
----------------

The power target says that no SRAM is enabled for an idle slot. We check it
in the bench's own runs with an observer that is compiled only into this
check (``tests/sram_enable/``). It is bound into every ``harar_part`` and
into ``harar_rot``, reads the pins of the 13 memory wrappers and the slot
state, and sorts every clock edge of a memory with its enable asserted by the
slot that the word address belongs to. The enable is ``men``, or ``bist_men``
while ``bist_en`` is 1, which is the one that the macro uses.

===============  ============================  ================
Memory           Words of slot s               Words of no slot
===============  ============================  ================
state (256x64)   8s to 8s+7, 192+s, 216+s      240 to 255
lag (512x64)     12s to 12s+11 (LAGS = 12)     288 to 511
coefficient      5g to 5g+4, g = 24p + s       480 to 511
history p        20s to 20s+19, 480+s          504 to 511
===============  ============================  ================

A slot is live while it is not IDLE or has a start pending, as the
partition holds it or as the top's copy of ``trk_active`` shows it. An
enabled edge is allowed in exactly these cases:

- MBIST: ``bist_en`` is 1.
- Register access: a partition access to that word is open, from the
  registered ``cfg_req`` to ``cfg_ack`` (state words at 0x000-0x1FF, lag
  words at 0x400-0x7FF), or a ring access to that coefficient word is open
  in the model engine's queue, from its request to its completion.
- Active slot: the slot is live.
- Drain: the slot has left, and the work that was in flight when it left is
  not done yet. The drain ends when the units that can still act for the
  slot have been quiet for three cycles, because the memory inputs are
  registered up to two stages after the unit's request.

=================  ===================================================================
Memory             Quiet units that end the drain
=================  ===================================================================
state, lag         ``lane_busy`` (block, dump jobs, write-back), ``loop_busy``, the
                   model port's pending write, ``mdl_valid`` and ``trk_valid`` all 0
coefficient        the model engine's idle flag
history p          partition p quiet as above and history unit p idle, so a pending
                   block of the slot's final record is still served
=================  ===================================================================

Every other edge is an idle-slot enable, and a word of no slot may be
enabled only by a register access or MBIST. A run passes when the bench
passes, all 13 memories report and no idle-slot enable was counted.
``make sram-enable`` runs the twelve runs, and ``tests/sram_enable/run.sh
[--patch FILE] [RUN]...`` runs a patched copy of ``rtl/`` or chosen runs.
``make sram-enable-cases`` runs ``idle`` and ``partial`` on the RTL and the
bad input below.

Results of ``make sram-enable`` on the RTL (Verilator 5.046), summed over
the 13 memories:

============  ======  =======  =====  ========  =======  ======
Run           Idle    Active   Drain  Register  MBIST    Result
============  ======  =======  =====  ========  =======  ======
idle          0       0        0      14        0        pass
partial       0       35,139   0      578       0        pass
wake          0       3,180    42     110       0        pass
slots         0       10,497   172    504       0        pass
stop          0       5,134    80     300       0        pass
epochs        0       30,226   133    606       0        pass
handover      0       21,754   90     173       0        pass
stall         0       126,029  540    1,558     56,320   pass
resets        0       6,551    18     305       0        pass
mbist         0       72,343   1,084  365       112,640  pass
workload      0       320,350  0      2,398     56,320   pass
============  ======  =======  =====  ========  =======  ======

The table is from the run list in which the memory faults were a run of
their own (378,880 MBIST edges and no other) and ``closes`` was not run.
The check has not been run since the faults moved into ``mbist`` and
``closes`` joined its list.

In ``idle`` only the 14 state words of the ring chain are accessed, and the
partition memories see only 50 to 63 clock edges in the whole run, because
the root gate is closed. In
``partial`` the 16 idle slots of each partition are never served:

=======================  ====  ==============  ========
Memory                   Idle  Active          Register
=======================  ====  ==============  ========
``u_coef``               0     1,928           0
``u_hist0`` to 3         0     48 to 56        0
``u_partN.u_state_mem``  0     2,632 to 3,096  144
``u_partN.u_lag_mem``    0     4,896 to 5,792  0 to 2
=======================  ====  ==============  ========

The first run of this check found one fault in the RTL, which is fixed. In
five runs (stop, handover, stall, resets, mbist) 13 edges of a partition's
lag memory fell on a slot that had already stopped, each at lag 11 of the
slot (``stop``: word 23, slot 1). The lag update's last write of an
end-of-block job reaches the memory pins in the cycle after the job ends,
when ``lane_busy`` was already 0. With no slot left active, the root clock
gate closed before that edge, so ``men`` and ``wen`` stayed at 1 and the
memory wrote the same word again at the next root clock edge, usually a
register access microseconds later. The lag update now counts ``lag_men``
as busy, so the root gate stays on for that cycle, and the table above is
from the fixed RTL.

The bad input ``tests/cases/sram_enable/model_pass_every_slot.patch`` makes
the model engine's pass take all 96 slots instead of those with
``trk_active`` set. The bench still passes ``idle``, and the check fails it
with 4,608 idle-slot enables of ``u_coef`` (96 slots, 8 accesses, 6 epochs)
and 144 of each partition's state memory (the model rates written to word
8s+7).

On the final netlist the rule is checked for the idle workload.
``make sram-enable-final`` reads the activity that the sign-off power run
with ``-D workload=idle`` records on each level's routed netlist
(``activity/activity.tcl``) and fails unless every memory's ``A_MEN`` has no
toggle and no high time. A missing file, an unread enable line or a file with
no memory enable also fails. ``make sram-enable-final-cases`` shows it fail on
a state memory enabled 24 times in idle and on a file that names no enable
(``tests/cases/sram_enable/final``). The partial workload is not judged this
way, since its activity counts each memory as a whole and not per slot.

Clock gates
-----------

The bench never looks inside ``dut``, so it cannot see a clock gate that
opens too often. ``tests/clock_gates/`` holds a harness of its own
(``clock_gates_tb``) that Verilator builds with the RTL as for the bench. It
reads the ``enable`` input of every ``clock_gate`` instance by hierarchical
name. The names are listed in the harness, and a name that the RTL does not
hold stops the build, which fails the check. ``make clock-gates`` runs it
and ``make clock-gates-cases`` runs the cases below. Enables are sampled at
the falling edge of ``clk_core``, where the gate's latch holds the value for
the next rising edge.

The first phase releases all three resets together and runs one idle epoch:
two ticks 7,600 cycles apart, samples flowing, no slot started and no
register access. A sample reset and a ring reset alone fall inside the
epoch and a core reset alone follows it. In this phase the gates below must
pass no clock edge.

==================================  ================================================================  ==============================================
Gate                                Instances                                                         Rule in idle
==================================  ================================================================  ==============================================
partition root                      ``u_partN.u_clocking.u_root_gate``                                closed
loop engine, lane, NCO, lag update  ``u_clocking.u_loop_gate``, ``u_lane.u_lane_gate``,               closed, judged together with the root gate
                                    ``u_lane.u_nco_gate``, ``u_lane.u_lag_update.u_lag_gate``
framer                              ``u_framer.u_unit_clock_gate``, ``u_framer.u_fifo_clock_gate``    closed (the FIFO gate with the unit gate)
history unit, record port           ``g_history[p].u_history_unit.u_clock_gate``,                     closed
                                    ``g_history[p].u_record_port.u_clock_gate``
model engine                        ``u_model_engine.u_clock_gate``                                   closed outside the 6 cycles after a tick
top MBIST                           ``u_top_mbist.u_clock_gate``                                      closed
register path, model path           ``u_register_bus.g_port[p].u_port_gate``,                         their own rules (below), closed with no access
                                    ``u_model_engine.g_model_port[p].u_model_gate``
sample fill                         ``u_partN.u_lane.u_sample_buffer.u_fill_gate``                    open only in the cycle after ``smp_valid`` or
                                                                                                      ``smp_gap`` at the partition's port
==================================  ================================================================  ==============================================

A gate on the clock of another gate passes an edge only when both enables
are high. The lane's enable does rise in idle, in the cycle in which a bank
completes (4 cycles per partition in the run), while the root gate is
closed, so it passes no edge. The model engine runs a pass at every tick,
in which a partition with no slot costs one cycle. The window of 6 cycles
covers the tick's port register, the four partitions and the edge after. The
gate is open for 3 cycles at each tick.

The second phase writes gain ``K1`` of each partition and reads it back,
reads ``ID``, writes a coefficient and starts slot 3 of partition 1, whose
pending start makes the model engine send it rates at the next tick, and a
stop follows. In every cycle of both phases each port gate of
partition p must be open exactly in the cycles that the specification lists
and closed in all others:

- register path: a bus request to p, the register bus in ``PARTITION`` with
  p selected, ``cfg_ack`` of p, or ``cfg_ack`` of p in the cycle before (when
  ``answer_valid`` is high)
- model path: ``mdl_valid`` of p, or the cycle before ``mdl_valid`` of p
  rises, in which the engine loads the rates

Every register-path gate must open, and partition 1 alone must take exactly
one model transfer. On the RTL the check passes. In the idle phase of 9,636
cycles no listed gate passes an edge. In the second phase the register-path
gates are open for 6 cycles per access (12 for partitions 0, 2 and 3, 24 for
partition 1 with its two commands), the model-path gate of partition 1 for 2
cycles, and the other model-path gates never.

The cases apply a patch to a copy of ``rtl/`` in the build folder
(``tests/cases/clock_gates/``) and expect the check to fail:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Change
     - Result
   * - ``record_port_compare_stuck``
     - a record port's active-set compare stuck at 1
     - all four record ports open in idle
   * - ``register_gate_stuck``
     - the register-path enable of partition 2 stuck at 1
     - open from the first reset
   * - ``register_gate_closed_while_waiting``
     - the register-path enable without the wait for the answer, so ``cfg_req`` stays high until ``cfg_ack`` (the bench passes it)
     - closed while the bus waits, in the second phase
   * - ``register_gate_neighbour``
     - the register-path gate also opens for requests to the other partition at its end of the band
     - idle passes, open for the other partition in the second phase
   * - ``model_gate_neighbour``
     - the model-path gate also opens for the loads of the other partition at its end of the band
     - idle passes, open a cycle before a load of the other partition
   * - ``renamed_gate``
     - the register-path gate instance renamed
     - the build stops

The check runs on RTL only, so the gates that Yosys ``clockgate`` adds in
synthesis are not seen, and ``test_mode`` is held at 0. The second phase has
one access to each partition and one model transfer, with no back-pressure
on ``mdl_``.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and runs the whole bench on each (``signoff run
signoff/NAME.toml --only mutants``). At the partition level the mutant is in
``harar_part``, which is instantiated four times. At the top it is in one
instance, so a fault in the logic of one slot of one partition is drawn as
such. We answered the survivors of the first draw with the checks added to
``workload``, ``slots``, ``stall``, ``resets``, ``epochs`` and ``mbist``, and
ran both levels again.

==========  =======  ==============  ===============  ==============
Level       Draw     First (caught)  Before the port  Now (caught)
                                     gates (caught)
==========  =======  ==============  ===============  ==============
harar_part  all      26 of 30        29 of 30         30 of 30
harar_part  control  18 of 20        18 of 20         18 of 20
harar_rot   all      26 of 30        28 of 30         28 of 30
harar_rot   control  16 of 20        16 of 20         17 of 20
==========  =======  ==============  ===============  ==============

"Now" is the run of ``signoff run signoff/NAME.toml -j 2 --only
lock,design,bench,mutants,coverage`` at commit 9b0781e, with the twelve runs
of this note. Both levels end ``SIGNOFF PARTIAL`` with lock, design, bench,
coverage and mutants passed. At the partition 26 mutants of the general draw
and 95 of the control draw were set aside by rule and redrawn, and at the
top 3 were replaced as proved equivalent. Most mutants are caught by
``stop`` at the partition (24 of 48) and by ``slots`` at the top (14 of 45).
The top's draw holds ``bist_ren`` of ``u_part3.u_lag_mbist`` stuck at 0,
which ``mbist`` catches in its fault phase.

These survivors of earlier draws are now caught:

- A register read of the state memory that takes a lane or loop read's data
  (settings reads while busy).
- The model port taking new rates while its write still waits (``stall``, with
  rates that change at every tick).
- The upper half of the carrier phase not stepping down at a borrow (slots with
  carrier rates below zero).
- A wrong L2C period count after a CM reload (code phases loaded near the end
  of the CM period, with period counts 2, 8 and 9).
- A flipped bit of one lag's end-of-block dump in one partition (every lag read
  after the stops in ``epochs``).
- A flipped bit of the coefficient write data (spare words written during
  model passes).
- A March element cut short (MBIST run length).
- A region reset copy of the top that leaves reset a cycle late (``obs_valid``
  checked from the assertion of ``rst_core_n``).
- The top MBIST start allowed while partition 3 has a start pending (top
  start refused with a start pending in each partition).
- ``code_nco``, bit 3 of the chip count stuck at 0 in the CM reload compare,
  which adds 10,237 as a reload count. The specification now says what a
  loaded chip count of 10,230 or more does, and ``slots`` loads 10,232, so the
  CM register of the faulty RTL is reloaded five steps later and the first
  record of the slot differs.
- ``mbist_engine`` of partition 3's lag memory with ``bist_ren`` stuck at 0,
  so that the engine compares nothing (the fault phase of ``mbist``).
- ``framer``, the read credit given at five words outstanding instead of four,
  so that a stalled history block overwrites the oldest unread word of the
  four-word block buffer. ``handover`` holds ``obs_ready`` low for 8 cycles
  after the third word of each of its five history blocks, and the faulty RTL
  fails it with a history record mismatch in partitions 0, 1 and 2.

These survivors remain, the same seven as in the draw before. None of them
can be caught at the ports within the specification:

==================================  ==================================================================
Place                               Mutant
==================================  ==================================================================
``rtl/loop_engine.sv:852``          partition, ``blend_weight`` loaded in every cycle instead of in
                                    DECIDE
``rtl/lane.sv:267``                 partition, ``phase == PHASE_SLOT`` stuck at 1 in the read of the
                                    next slot's first word
``rtl/sample_buffer.sv:90``         top (partition 3), the mark index of bank 0 cleared at the first
                                    sample of bank 1
``rtl/history_unit.sv:259``         top (history unit 2), ``sram_men`` left out of the clock enable
``rtl/bridge_core_side.sv:99``      top, ``bus_address`` loaded in every cycle except the request
                                    cycle
``rtl/lane.sv:270``                 top (partition 1), ``swap_load`` without reset
``rtl/top_record_port.sv:27``       top (record port 0), the active-set compare stuck at 1 in the
                                    port's clock enable
==================================  ==================================================================

- ``blend_weight``: its inputs (the claimed status, the old blend fraction and
  the handover word) hold from DECIDE until the last blend product, so the
  weight is the same wherever it is used.
- ``read_next``: the term asks for a read in step 3 while slots remain. Outside
  a slot time that holds only in step 3 of the head, where the head's own term
  already reads, because ``remaining`` is 0 in the tail and between blocks.
- ``sample_buffer``: the lane takes the bank and its mark in the cycle after
  the bank completes, while the next sample comes at least 26 cycles later,
  and a block of 24 slots ends 193 cycles before the next bank completes.
- ``history_unit``: ``sram_men`` is 1 only in the cycle after a memory access,
  when the enable is already held on by the previous cycle's activity. Only
  the clock gate's enable changes.
- ``bridge_core_side``: the ring side holds the address from before the
  request until the acknowledge, and the register bus takes it only with
  ``bus_request``. A difference needs an address that changes while a request
  is high, which the bridge protocol excludes.
- ``swap_load``: after a core reset it can stay high until the lane clock's
  first edge and load the NCOs and the replica from the prefetch registers,
  but the first slot's swap loads them again before any sample is processed.
- ``top_record_port``: the port is then clocked in every cycle, as it was
  before the gate, and takes the same values. Only the clock gate's enable
  changes, which the bench cannot see. The clock gate check fails on exactly
  this change (case ``record_port_compare_stuck``).

The port-register gates add faults of the same kind, which the clock gate
check finds and the bench cannot. Without the wait term the register-path
gate lets ``cfg_req`` stay high until ``cfg_ack``, and all twelve runs still
pass (case ``register_gate_closed_while_waiting``). The ``cfg_ack`` and
``answer_valid`` terms of the same enable are covered by the wait term in
every cycle that the bus protocol allows, so leaving either out changes
nothing that a port or the clock gate check shows.

Not checked
-----------

- A ``DISC_SHIFT`` write that meets a close in slot time 0. A ring write
  that starts after the arrival of the marked bank reaches the partition
  too late there, so ``closes`` sweeps the closes of slot times 2, 4 and 6
  only. The other inputs of a close (the gains, ``LOCK_MIN``, words 8s+5 to
  8s+7 and 216+s, and the gap flag) are not swept. ``LOCK_MIN`` is 0xFFFF in
  that run, so the lock count does not tell the two shifts apart, and a
  split between the lock monitor and the loops is not seen.
- When the words of a stopped slot can be written again. The bench accepts
  ``REFUSED`` for every timed lane word write and requires the reload after
  the read-back to be answered OK. On the RTL every timed write of the sweep
  is refused, so no accepted write is seen to stand inside the sweep.
- Record spacing of records that queue in the framer behind another record,
  a history block or a stalled word. Only pairs whose headers found the
  framer empty are judged, so with several partitions active in one slot
  time most pairs are not judged, and ``idle`` judges none. A record of one
  partition that follows the one before by less than 68 cycles while another
  partition's record is ahead of it in the framer is not seen. This is what
  the check lost against a monitor at the partition ports, which judged every
  pair.
- The form of a record at ``trk_`` (four words in consecutive cycles).
  ``obs_`` carries three words of an epoch record and the prompt reaches it
  only in the history block, so a broken record shows only where it changes
  what ``obs_`` carries.
- The latencies that time ``closes`` and the 10 cycles from ``trk_`` to
  ``obs_`` are taken from the RTL. If they change, the sweeps move without
  failing, unless an offset is then left unreached or a lane word round
  finds its final header queued.
- A sample gap that reaches the slot between the close taking its flag for
  the record and the status write. Only the flag left pending on the IDLE
  slot is judged, and the final record may carry the gap or not.

- Scan: ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 and
  ``scan_out`` is not read. The scan shift simulation is a separate script.
  It asserts the test protocol of the specification on its stimulus, and its
  ``late_scan_enable`` case, with ``scan_en`` raised one core period before a
  shift edge, must fail.
- The ``A_MEN`` rule around ``A_BIST_EN``, which is inside the design.
- Memory faults other than one stuck output bit at one word. Coupling,
  transition and address decoder faults are not placed, and a fault in a
  memory's write path is stood for only by the stuck bit that it leaves at
  reads. One faulty memory at a time is tested, never two in one run.
- The fault phase of ``mbist`` on the synthesized and final netlists, which
  were not built for it. It depends on the macro instance names described under MBIST
  fault detection, and fails by name on any memory that it cannot find.
- Back-pressure on the ``mdl_`` port of partitions 1 to 3. Every partition
  meets the model engine's return after 11 cycles, but only partition 0
  holds enough OPEN slots (``stall``) for its model port to meet a write
  that waits behind the lane. In ``workload`` the engine serves each
  partition every 32 cycles, which no wait reaches. No run holds a write back
  long enough that the engine's next load waits for ``mdl_valid`` to fall.
- C/A code phase words with a chip count of 1,023 or more or a period count
  of 20 or more, and L2C period counts of 75 or more, which the
  specification leaves open.
- An MBIST start refused because a model access is pending: model accesses
  exist only for active slots, which already refuse the start.
- A model transfer that reaches a partition during its MBIST run, which the
  interface note forbids. The top sends one when a stop withdraws a start
  that a pass has already taken and the partition's run starts before the pass
  reaches that slot. The partition then writes the rates after the run.
- The merged order of the four partitions' records on ``obs_``; only the
  order within a partition is fixed.
- Ticks closer than 7,400 cycles and marks in two consecutive sample blocks,
  which the interface note rules out. "Consecutive blocks" in the ``epochs``
  run are consecutive slot blocks of one sample block, all split by the mark.
- A ``clk_samp`` reset whose in-flight sample would complete a bank, where
  either outcome is allowed.
- A full sample FIFO, which cannot happen at the specified clock rates.
- Code rates of 2^31 or more in a blend, where the signed and unsigned
  readings differ.
- LAGS other than 12.
- Whether a request whose last byte comes before the response to the one
  before it starts to leave gets BUSY: the bench accepts BUSY without effect
  or OK with effect.
- Clock gating, which the power checks and the clock gate check above judge.
  SRAM enables are judged by the observer above, in RTL only.
