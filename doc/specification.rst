Harar-ROT specification
=======================

Harar-ROT is the tracking core of a spaceborne GNSS radio-occultation
receiver. It follows GPS L1 C/A and L2C from a rising and a setting antenna.
Four identical partitions (``harar_part``) each take one antenna-band stream
and time-share one correlator lane over 24 channel slots. The top
(``harar_rot``) holds the sample FIFO, the Doppler model engine, the prompt
history, the observation framer, the register ring and the top's memory BIST.
The design is built in IHP SG13G2 and signed off at the slow corner (1.08 V,
125 C) with the core clock at 117.5 MHz.

Ports, registers and record formats are in the interface note. This document
gives the function, the timing of the lane, the floorplan, clocking, power and
test.

Clocks and modes
----------------

==========  =========  =========  =============================================
Clock       Frequency  Period     Domain
==========  =========  =========  =============================================
clk_core    117.5 MHz  8.51 ns    partitions, model engine, framer, FIFO read side, bridge core side
clk_samp    4.092 MHz  244.37 ns  FIFO write side
clk_ring    25 MHz     40 ns      ring node, bridge ring side
==========  =========  =========  =============================================

The clocks are mutually asynchronous. Every crossing is at the top: the sample
FIFO (Gray pointers), the register bridge (synchronized request and
acknowledge levels with held data) and the reset flags.

=======  ===========================================================================
Mode     Setting
=======  ===========================================================================
func     functional clocks, ``test_mode`` = 0, ``scan_en`` = 0
shift    every clock port at 25 MHz, ``scan_en`` = 1, ``test_mode`` = 1
mbist    functional clocks, the BIST enables of the SRAMs held at 1
=======  ===========================================================================

Partition
---------

Sample blocks
~~~~~~~~~~~~~

A partition receives one 8-bit sample per ``smp_valid`` (4.092 Msps) and
writes it into one of two 64 x 8-bit banks. When the bank holds 64 samples it
is complete: the other bank starts to fill and the lane processes the
complete one. One block lasts 64 / 4.092 MHz = 15.64 us, or 1,837.8 cycles.

The fill side also counts epochs. A sample with ``smp_epoch`` increments the
partition epoch number (24 bits, wraps) and its index e in the bank is kept
with the bank as the block's epoch mark. A bank holds at most one mark. On
``smp_gap`` the bank being filled is dropped and its samples discarded. If the
dropped bank held a mark, the mark moves to the first sample of the next bank
that completes, without counting the epoch again. Every active slot then sets
its gap flag, which is reported in its next record. A bank dropped in the
cycle in which a stopping slot's final close writes its status sets the flag
after the final record has taken it. The flag then stays pending on the IDLE
slot, a start does not clear it, and the first record after the slot's next
start reports it.

The fill side and the epoch counter run on a clock gate of their own, enabled
by ``smp_valid`` and ``smp_gap``, ahead of the partition's root gate, so an
idle partition still counts epochs and always holds a complete bank.

Slot schedule
~~~~~~~~~~~~~

The lane takes a complete bank, with its mark, into registers in the cycle
after the bank completes (or after the lane's previous block ends). The next
cycle is the start cycle. If at least one slot is active in it (or has a
start that this block serves), the lane runs one block:

1. Head: the state of the first active slot is read from the state memory
   (8 cycles).
2. For each active slot in ascending order, one slot time of 68 cycles: a
   swap of 4 cycles, then 64 cycles in which one sample is processed per cycle.
   During the slot time the next active slot's state is read.
3. Tail: a last swap of 4 cycles that writes back the last slot.

In the swap the outgoing slot's words 8s+0 to 8s+3 are written to the state
memory straight from the NCO and replica registers, one word in each of the
four swap cycles, and its accumulators move to the end-of-block dump set and
clear. The incoming slot's prefetched state is loaded at the end of the last
swap cycle, and the prefetch of the next slot is issued in the six cycles
after the swap, so no write-back buffer is needed. Until this write-back has
ended, register writes to those words are refused, also for a slot that
stopped in this block. Every block ends with the write-back of its last slot
and begins with the prefetch of its first, so a slot's words are always
written back before they are read again, with any number of active slots. No
forwarding path is needed.

With 24 active slots a block takes 8 + 24 x 68 + 4 = 1,644 cycles, which leaves
193 cycles (10.5%) of the 1,837-cycle block time. Two consecutive slot blocks
start exactly 68 cycles apart. An idle slot costs no cycle, no SRAM access and
no clock edge in the lane.

Numerically controlled oscillators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample n of the slot's block, in this order:

- The carrier phase P (unsigned 64-bit, 32.32 cycles) gives the table index
  ``i = P[31:29]``. The carrier values are
  ``cos = {2, 1, -1, -2, -2, -1, 1, 2}[i]`` and
  ``sin = {1, 2, 2, 1, -1, -2, -2, -1}[i]``.
- The baseband sample is ``bi = I*cos + Q*sin`` and ``bq = Q*cos - I*sin``,
  with I and Q the 4-bit signed sample values.
- The replica chip c of the current code phase is shifted into bit 0 of the
  replica shift register R (64 bits, older chips move up).
- Lag k (0 to LAGS-1) uses tap ``R[k * spacing]``, where spacing is 1 to 4
  samples (code settings bits 56:55 plus one) and ``(LAGS-1) * spacing`` must be
  at most 63. The lag's product is ``+b`` for a tap of 0 and ``-b`` for a tap of
  1, for both ``bi`` and ``bq``.
- Then the carrier phase advances: ``P = P + sign_extend(carrier_rate)``
  modulo 2^64.
- Then the code NCO advances: ``F = F + code_rate`` (32-bit, unsigned). A
  carry out of F advances the code generator by one chip.

The carrier phase add is the only logic in the carrier NCO's loop. The
applied rates are registers loaded in the swap from state word 8s+4, so the
loop stays within one cycle.

Code generators
~~~~~~~~~~~~~~~

C/A (code setting 0): G1 and G2 are 10-bit shift registers, stage 1 in bit 0.
The chip is ``G1[9] ^ G2[9]``. One advance shifts both up by one with new bit
0 ``G1[2] ^ G1[9]`` for G1 and ``G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]``
for G2. The software loads G1 with all ones and G2 with the PRN's state for
its code delay. The chip count runs 0 to 1,022 and the period count 0 to 19;
both wrap. G1 and G2 are maximal-length registers with a period of 1,023, so
they are never reloaded.

L2C (code setting 1): the chip stream alternates CM (half 0) and CL (half 1)
chips. CM and CL are 27-bit registers with the generator polynomial
1 + x^3 + x^4 + x^5 + x^6 + x^9 + x^11 + x^13 + x^16 + x^19 + x^21 + x^24 + x^27
in modular form, loaded with the initial states of the Navstar GPS interface
specification (IS-GPS-200, table 3-IIa) as they are printed. The output is
bit 0, and one step is ``next = {1'b0, r[26:1]} ^ (r[0] ? TAPS : 0)`` with
TAPS = 27'h494953C (bit i-1 set for each term x^i). With this form the CM
register of PRN 1 goes from 742417664 to 552566002 (octal) in 10,229 steps, as
the table gives. The chip is ``CM[0]`` in half 0 and ``CL[0]`` in half 1. An
advance from half 0 moves to half 1. An advance from half 1 moves to half 0
and steps CM and CL. The chip count counts CM steps: after 10,230 steps CM is
reloaded from its initial state (code settings bits 26:0), the chip count
returns to 0 and the period count increments. After 75 periods CL is reloaded
from its initial state (bits 53:27) and the period count returns to 0.
A code state loaded with a chip count of 10,230 or more is not reloaded until
the count comes round. Each CM step still adds one to the 14-bit chip count,
which wraps from 16,383 to 0 without a period step, and CM and CL keep
stepping, so the first reload is the step from 10,229.

The reported code phase is the state word 8s+1 layout: fraction, chip count,
period count and half.

Correlator and dumps
~~~~~~~~~~~~~~~~~~~~

The number of lags is the parameter LAGS of ``harar_part``, which is 12. The
lag memory allows 12 to 21. We set it after the first synthesis, which gave
25,360 cells at LAGS = 16 against the plan's 18,000. Each lag costs about 220
cells, so 12, the smallest value, comes nearest (24,747 cells). The prompt is
lag 6, early lag 5, late lag 7 and noise lag 0.

Each of the LAGS lags has a complex accumulator of 12 bits for I and 12 for
Q. Because ``|cos| + |sin|`` is 3 and the sample values lie within -8 to 7, a
product lies within -24 to 24 and the sum of 64 products within -1,536 to
1,536. At the end of the slot's block the sums move to the end-of-block dump set in the swap and the
accumulators clear.

If the block holds an epoch mark at sample e, the sums of samples 0 to e-1 move
to the epoch dump set in the cycle in which sample e would be accumulated, and
the accumulators clear. The carrier and code phase before sample e (the
phase at the mark, where the new epoch begins) is taken at the same time, for
the record. The epoch number of the close is the partition epoch number
counted at that mark. For e = 0 the epoch dump set is zero. The epoch dump
set holds only the noise, early, prompt and late lags, because the closing
sums of the other lags are never used.

Lag-sum update
~~~~~~~~~~~~~~

The lag memory holds each slot's running sums (32-bit I and Q) at word
``slot * LAGS + lag``. The lag update takes dump sets in arrival order:

- An epoch dump of slot s: the running sums of the early (lag LAGS/2 - 1),
  prompt (LAGS/2), late (LAGS/2 + 1) and noise (lag 0) lags are read and the
  epoch dump is added. These closing sums go to the loop engine with the
  phases taken at the mark. A slot that starts in this block has no closing:
  its epoch dump is discarded and no lag word is read.
- An end-of-block dump of slot s: for each lag, write the running sum plus the
  dump, or, in a block with a mark, write the dump alone (the new epoch's
  opening sums).

A slot's epoch dump job always comes before its end-of-block job, so the
closing reads see the sums of the previous blocks. An epoch job takes 7
cycles and an end-of-block job 2 x LAGS + 2 (26 at LAGS = 12, 44 at
LAGS = 21), with or without a mark, because a job with a mark skips the reads
but keeps the write steps. At most two jobs arrive in one slot time, so no dump set is
overwritten before it is used, and a register read of the lag memory waits at
most for the jobs of one slot time.

Loop engine
~~~~~~~~~~~

The loop engine runs once per active slot and epoch, when the lag update hands
it the closing sums. It reads the slot's words 8s+5, 8s+6, 8s+7 and 216+s,
computes, writes words 8s+4, 8s+5 and 8s+6, updates the slot's status flops
and sends the record. A job reaches its record in at most 60 cycles. The
record is held until 68 cycles after the previous record's header, so records
leave at least 68 cycles apart whatever the length of each job, and the engine
counts as busy until then. Jobs do not queue beyond one slot time, because the
hold takes up only the variation in job length. The engine takes the ``job_`` outputs into a register
in the cycle of ``job_valid`` and needs them there for 9 cycles, so two
``job_valid`` pulses must be at least 9 cycles apart. The lag update meets
this because an end-of-block job lies between two epoch jobs. A job that
arrives while another runs waits in that register. Its new applied rates take effect from the slot's next
block (the first block after the block in which the epoch closed).

A close takes each of its inputs once: the gains, ``DISC_SHIFT``, ``LOCK_MIN``, words 8s+5
to 8s+7 and 216+s, and the gap flag. A register write or a gap that meets the
close's job is taken by this close or by the next, and the order is free. A
gap that meets a final close is therefore reported in the final record or in
the first record of the slot's next run.

With IP, QP the prompt sums, E and L the early and late sums, N the noise
sum, ``sh`` = ``DISC_SHIFT`` as it stands when the job starts (one value for
the whole close) and ``sat16`` saturation to 16 bits signed:

- ``ips = sat16(IP >>> sh)``, ``qps = sat16(QP >>> sh)``.
- Envelopes ``env(X) = |XI| + |XQ|`` (33 bits).
- Carrier phase error ``ep = ips >= 0 ? qps : -qps`` (saturated to 16 bits).
- Frequency error: ``cross = pi * qps - pq * ips``, ``dot = pi * ips + pq * qps``
  with pi, pq the previous prompt (signed 8-bit, word 8s+6);
  ``ef = sat16((dot >= 0 ? cross : -cross) >>> 7)``.
- Delay error ``ed = sat16((env(E) - env(L)) >>> sh)``.
- Lock test: pass when ``|ips| >= 2 |qps|``, ``env(P) >= 2 env(N)`` and
  ``|ips| >= LOCK_MIN``. The lock count (0 to 15) then increments, else it
  decreases by 3 (not below 0). The slot becomes locked when the count
  reaches 15 and loses lock when the count reaches 0 while locked.
- Carrier loop (CLOSED and BLEND): ``rate_step += K3*ep + KF2*ef``, then
  ``frequency += rate_step + K2*ep + KF1*ef``, then
  ``loop_carrier = frequency + K1*ep``. All 32-bit, wrapping.
- Delay loop (CLOSED and BLEND): ``delay += KD2*ed``, then
  ``loop_code = delay + KD1*ed``. All 32-bit, wrapping.
- New previous prompt: ``pi = ips[15:8]``, ``pq = qps[15:8]``.

Mode changes, in this order of priority at an epoch close:

1. A pending stop: the record is marked final and the slot moves to IDLE.
2. CLOSED with a pending hand over, a scheduled handover (enable set and the
   epoch number equal to the handover epoch), or a loss of lock: the slot moves
   to BLEND with blend fraction 0.
3. BLEND: the blend fraction increases by the blend step. At 65,536 or more it
   is held at 0xFFFF and the slot moves to OPEN.

Applied rates written to word 8s+4:

=======  ==========================================================================
Mode     Applied rate (carrier and code alike)
=======  ==========================================================================
CLOSED   loop rate
BLEND    ``loop + (((model - loop) * a) >>> 16)`` with a the blend fraction after this close and the difference saturated to 32 bits
OPEN     model rate (word 8s+7); the loop words are not updated
=======  ==========================================================================

A slot that moves to BLEND at this close applies the loop rate (a = 0). A slot
that reaches OPEN applies the model rate. A slot that stops applies the rule
of the mode that it leaves, and its words are written as at any other close.
The phase accumulators are never
reloaded, so a mode change causes no phase step.

Slot commands
~~~~~~~~~~~~~

A start sets the slot's start-pending flop. The start is served in the next
block that holds an epoch mark: the slot is processed in that block with
its first epoch opening at the mark, its mode becomes CLOSED or OPEN, its lock
count, locked flag and history index clear, and its first record (flag first)
follows at the next epoch close. While a start is pending the partition's
root gate stays on and an MBIST start is refused. Hand over and stop are held
as the slot's pending command and acted on at its next epoch close. A stop
that reaches the slot in the cycle in which the lane serves its start does
not withdraw the start: the slot runs from that mark and stops at its first
epoch close.

Register and model ports
~~~~~~~~~~~~~~~~~~~~~~~~

The state memory has one port, shared in this fixed priority: lane write-back,
lane prefetch, loop engine, model port, register port. The lane needs 10
accesses per slot time and the loop engine 7 per job, so the model and
register ports wait at most a few cycles. A model write for a slot is taken
even while the slot is IDLE.

The lag memory is shared by the lag update (first) and register reads.

MBIST
~~~~~

Each level has a March C- engine: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with all-zero and all-one data. The memories of a level
are tested in parallel. The engine holds the functional ``A_MEN`` low in the
cycle before and the cycle after each change of ``A_BIST_EN``, as the SRAM
datasheet requires, and keeps ``A_BIST_MEN`` low in those cycles too. A run of
a 512-word memory takes 10 x 512 = 5,120 cycles plus 4. The BIST pins are
driven from registers and the SRAM output is registered once, so each read
is compared two cycles after it is on the pins. In a partition the state and
lag memories are tested by one engine each, started together. At the top the
only register on each memory output belongs to the memory's client (history
unit or model engine), and the MBIST engine compares from it, so that the
register can sit at the memory pins.

Top
---

Core reset
~~~~~~~~~~

``rst_core_n`` is released by a two-stage synchronizer in ``clk_core``. Its
output is registered once more for each partition and for each of three
regions of the band, and each of these seven flops drives only its own loads:

- partition p: the partition, and the register bus's and the model engine's
  port registers of p at the top
- west: the sample FIFO's read side, and the record ports and history units
  of partitions 0 and 1
- middle: the model engine, the bridge's core side, the register bus, the top
  registers and the top MBIST
- east: the record ports and history units of partitions 2 and 3, and the
  framer

No reset net therefore spans the die, and every core-domain flop leaves reset
in the same cycle, at the third ``clk_core`` edge after ``rst_core_n`` rises.
In test mode the port drives all seven reset nets directly.

Sample FIFO
~~~~~~~~~~~

The four streams share one asynchronous FIFO of 8 entries of 32 bits with one
pair of Gray pointers, so sample n of every stream reaches its partition in the
same cycle. The write side writes one entry per ``clk_samp`` edge and drops the
sample when the FIFO is full. The read side reads whenever the FIFO is not
empty and sends the four bytes to the four partitions with ``smp_valid``.

The first sample read at or after an ``epoch_tick`` is sent with ``smp_epoch``
to all four partitions. Ticks that come while no sample is read merge into
one mark.

The write side is reset by ``rst_samp_n`` or ``rst_core_n`` and released by its
own synchronizer in ``clk_samp``. The read side is reset by ``rst_core_n``. It
learns of a write-side reset through a two-stage synchronizer of the
writer-in-reset level, while the write pointer crosses through four stages, so
the flag is seen at least one cycle before any cleared pointer. While the flag
is set the read side reads nothing and clears its pointer. When it rises it
sends one ``smp_gap``.

Doppler model engine
~~~~~~~~~~~~~~~~~~~~

At each ``epoch_tick`` the model engine updates every slot whose
``trk_active`` bit, as registered at the top, is set when the pass starts, two
cycles after the tick is registered at the port. It serves the partitions in
turn, taking the next active slot of partition 0, then of partition 1, 2 and
3, and again, so the k-th active slot of every partition is served in round k.
This is the order in which the lanes process the slots. For global slot g it
reads words 5g to 5g+4 and writes ``carrier_rate += carrier_step``,
``carrier_step += carrier_step_change`` and ``code_rate += code_step`` (signed
64-bit, wrapping), using the old values on the right. It then sends bits 63:32
of the new carrier and code rates over the partition's ``mdl_`` port. One slot
takes 8 cycles, so the k-th active slot of every partition is delivered within
32(k+1) + 8 cycles of the tick. The k-th active slot of a block is processed
in slot time k, so its epoch can close no earlier than about 100 + 68k cycles
after the tick, and the new model rates are always in the state memory before
the loop engine reads them. An idle slot's coefficients are never read.

A partition with no slot left in the pass costs one cycle. A queued ring
access takes the memory at the next slot boundary, ahead of the next slot, for
4 cycles. A slot is not started while its partition's ``mdl_`` register still
holds rates that the partition has not taken. A tick that comes during a pass
starts another pass after it.

A start or stop that changes a ``trk_active`` bit after the pass has started
acts from the next pass, so a slot that turns IDLE during the pass is still
sent its rates. A start whose response frame has left the chip before the tick
arrives is in the pass. A start accepted after the pass has started but before
the lane starts the block of the bank that holds the tick's mark is served at
that mark without a pass, so its first epoch uses word 8s+7 as it stood. That
bank completes at most 64 samples (15.7 us) after the tick. To avoid this
case, software starts a slot only after the first 16 us of an epoch and early
enough for the response to arrive before the next tick.

History and framer
~~~~~~~~~~~~~~~~~~

Each partition p has a history memory of 512 x 64: slot s's prompts at words
20s to 20s+19 (by history index) and the header of its last completed block at
word 480+s. A record's prompt is written when it arrives, and at history index
19 the header is written too and the block is marked pending.

Each partition's record (header, carrier and code phase) lands in its own
record buffer, and the buffers are drained round robin into the 16-word framer
FIFO. The output sends from the FIFO while it holds a record, and otherwise
starts the oldest pending history block, reading it from the history memory.
A started block is sent whole. History writes have priority over block reads
in the history memory.

The drain is pipelined because partitions 0 and 1 sit at the west end of the
band and the FIFO at the east end:

- A drain takes one record's three words in three consecutive cycles.
- Each word is registered on its partition's side of the band (partitions 0
  and 1 west, 2 and 3 east), then in a push register next to the FIFO, and is
  written into the FIFO in the following cycle.
- Words in this pipeline count against the 16 entries, so a drain starts
  only while the pipeline and the FIFO together hold at most 13 words.

The output reads the next word ahead into a head register, from the FIFO or
from the history block buffer. The head feeds a two-entry skid buffer made of
the ``obs_`` output register and one skid register. The head moves on only
while the skid register is empty, so ``obs_ready`` does no more than enable the
output register and set the skid flag. A word reaches ``obs_data`` at least
two cycles after it leaves the FIFO, and up to three words (head, skid and
output) wait while ``obs_ready`` is low.

The blocks of one partition go oldest first, and the partitions take turns. A
block is granted only while the framer FIFO, the drain pipeline and every
record buffer are empty, which gives it the whole four-word read buffer at its
start. Its header and
first prompt are therefore read in its first two cycles, ahead of any prompt
of the same slot. A record for a slot whose block is pending and has not
started drops the block. The check is made when the record's header reaches
the top, three cycles before its prompt is written, and a block that starts
in that cycle is kept. A block that has started but is held by ``obs_ready``
for longer than one epoch can carry prompts of the slot's later epochs.

With 96 active slots one slot time brings 12 record words, and a history block
of 21 words can start between them: 33 words in 68 cycles. All 96 history
blocks (2,016 words) complete within one block time and are sent within the
next 3,000 cycles, far inside one epoch.

Register ring and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs in ``clk_ring``. The link has no start marker, so after
its reset the node counts a frame only from a valid byte that follows a cycle
with ``ring_in_valid`` low. A request for the core domain raises a
request level that crosses to ``clk_core`` through a two-stage synchronizer,
with address, data and direction held stable until the acknowledge. The core
side performs the access (partition ``cfg_`` port, top register, or the model
engine's coefficient queue) and raises the acknowledge level with the read
data and status held. The ring side then lowers the request and the core side
lowers the acknowledge, so both levels are low between accesses. The levels
return to zero rather than toggle because a reset forces a level low: a
toggled request would then look like a new one to the other side.

A request that falls before the core side has answered it was dropped by a
ring reset. The core side completes that access but raises no acknowledge, so
its answer can never be taken for a later request.

After its reset each side waits until its synchronizer is full and then takes
the other side's synchronized level as already served. A request raised before
or during a core reset is therefore never performed after it, and an
acknowledge that is still in flight during a ring reset is never taken as an
answer. The ring side sees the core reset through a reset synchronizer in
``clk_ring``, answers a pending access with ``CORE_RESET`` and refuses new ones
until the core domain is released.

Floorplan
---------

The floorplan, its derivation and the scripts that place it are in the flow
note. The plan's rules are:

- Partition: a 2:1 rectangle at 52% utilization. The state and lag memories
  sit side by side along the outer long edge with their pins facing the
  logic. The ports sit on the inner long edge within 260 um of the outer end,
  with ``clk_core`` in the middle of the group.
- Die: P0 north-west in R0, P2 north-east in MY, P1 south-west in MX, P3
  south-east in R180, with 40 um channels between P0 and P2 and between P1 and
  P3. The band between the partition rows holds the five top memories (north
  row hist0, coefficient memory, hist2; south row hist1, hist3, all pins facing
  the middle row), the top's logic and a 150 x 150 um keep-out east of center.

RTL freeze
~~~~~~~~~~

The RTL of both levels was frozen at commit 71c9446. The partition's RTL has
not changed since. The top's changed twice after the freeze, each time for a
reason from a report (the table below), and is frozen again at commit
f993c5b, the last commit that changed ``rtl/``. From then on an RTL change
needs a reason from a report, a review or a failing test, and CI runs
coverage with the front checks. The outlines at freeze, from the floorplan
step of the committed flow, are held by both outline scripts:

==========  ======================  ===========================================
Level       Die                     Core
==========  ======================  ===========================================
harar_part  1,884.00 x 941.22 um    1,863.84 x 926.10 um
harar_rot   3,888.96 x 2,627.10 um  3,808.32 x 2,543.94 um (rows in the band only)
==========  ======================  ===========================================

Changes after the freeze:

==========  ===================================================================
Commit      Change and reason
==========  ===================================================================
2eab848     Unit clock gates on the framer, the record ports and the top MBIST
            engines. The idle power run of the routed top (run 018) had 431
            top flops and the clock pins of about 130 clock gates on the
            ungated tree, 5.4 of the top's 9.2 mW with no slot active.
f993c5b     Register-path and model-path gates for each partition's port
            registers at the top, which are reset by the partition's own
            reset copy (Power, Core reset). In the idle run of run 022 the
            ungated register tree of the top drew 3.06 of the top's 4.20 mW,
            1.58 mW of it for 49 always-on clock gates, most of them those
            of the port registers at both ends of the band.
==========  ===================================================================

Power
-----

- A root clock gate per partition is on while a start is pending, a lane,
  lag, loop or port job is in flight (including the 68 cycles after each
  record header in which the loop engine spaces its records), or a register or MBIST access is
  pending, and for one edge after a state memory access, which the memory
  takes on the following edge. With slots active it also opens on the last
  sample of a bank and on a dropped bank, which start the next block or set
  the gap flags. Between
  blocks it is closed, so 8 active slots of 24 keep the partition's clock tree
  running for about a third of the time, not all of it. Unit gates sit on the lane, the lag update, the loop
  engine, the NCO bank and the sample buffer. Yosys ``clockgate`` adds a gate
  on every enabled register group.
- At the top, the framer, each history unit, the model engine, each record
  port and the MBIST engines have a unit gate. The framer's is on while a
  record word, a history block request or word, a full record buffer, a word
  in the drain pipeline or FIFO, a block or an output word is in it, and for
  one edge after, in which the output and skid registers take the head
  register's value. A record port's is on while a record word passes or the
  partition's active set differs from its copy. The MBIST gate is on from a
  start until the engines' busy flag falls.
- The model engine's gate is open from an epoch tick or a coefficient access
  until the pass or access has ended, and a history unit's while it holds
  record words, a block or a read in flight. Neither covers the memory output
  register that the top MBIST compares from: in both clients it sits on the
  ungated clock and loads while the client is busy or the top MBIST runs.
- Each partition's port registers at the top (the register bus's ``cfg_``
  request and answer registers, and the model engine's ``mdl_`` registers)
  sit at that partition's ports, at one end of the band, behind two gates of
  their own, and are reset by that partition's reset copy. Each gate passes
  exactly the edges on which a register behind it could change on the ungated
  clock, and more only where noted:

  ==============  ===========================================================
  Gate of p       Open in a cycle with
  ==============  ===========================================================
  register path   a bus request to p (the edge takes ``cfg_write``,
                  ``cfg_addr``, ``cfg_wdata`` and sets ``cfg_req``), the
                  register bus waiting for p's answer (``cfg_req`` falls,
                  the answer is taken), ``cfg_ack`` of p high (the answer
                  registers load and ``answer_valid`` rises), or
                  ``answer_valid`` of p high (it falls), or ``test_mode``
  model path      the engine's last phase for a slot of p (the edge loads
                  ``mdl_slot`` and both rates and sets ``mdl_valid``), or
                  ``mdl_valid`` of p high (it falls on ``mdl_ready``), or
                  ``test_mode``
  ==============  ===========================================================

  An acknowledge that no request caused opens the gate as well, so no answer
  is lost. The eight gates stand in the middle of the band, so only their
  gated nets run to the ports. The model path's enable comes from two
  registers beside its gate, the load decided in the engine's phase 6 and a
  copy of ``mdl_valid``, because the gate's clock pin comes early by the delay
  of its branch to the ports. Each gate closes within one edge of the end of
  its access, because every term above is bounded by the 80-cycle answer and the partition's
  transfer. Inside the partition, the ``cfg_`` and ``mdl_`` port registers and
  ``mdl_ready`` stay on the ungated ``clk_core``, and the partition's root
  gate opens for a registered request, so nothing arriving at a closed root
  gate is lost.
- With no slot active and no access in flight, only the sample FIFO's read
  side, the reset copies, the register bus and bridge in the middle of the
  band, the counters of the top registers and the memories' clock pins take
  the top's clock, besides the partitions' own clock pins. The partitions'
  pins sit at the band's ends, so the ungated tree still spans the band, but
  as one trunk to each end and no longer to some 300 port registers and the
  gates of their groups there.
- No SRAM is enabled for an idle slot. SRAM inputs hold their last value while
  the memory is disabled, because their registers are gated (the bus freezing
  of the Low power branch encoding scheme based on SoC bus, section 2).
- Grid: supply enters at five TopMetal2 taps per rail on the north edge and
  five on the south edge. The IR budget is 1.0% at the top and 0.6% in a
  partition at the full-load workload.

Test
----

Each partition has four scan chains and the top four (two core, one sample,
one ring). No chain mixes clocks or ends on a synchronizer's first stage.
``test_mode`` bypasses the reset synchronizers and forces the clock gates'
test enables. MBIST runs through the ring at both levels.

Test interface
~~~~~~~~~~~~~~

``scan_en``, ``test_mode`` and, while ``test_mode`` is 1, ``rst_core_n``
change only while ``clk_core`` is held, at least two core periods (17.02 ns)
before its next rising edge. They reach every flop of a partition, which takes
up to 6.6 ns at the slow corner, so their paths into the partitions are timed
over two core periods.

A scan shift therefore begins with every clock held while ``test_mode`` and
``scan_en`` rise and ``rst_core_n`` is released.

Partition structure
-------------------

The partition RTL is split into these modules. Signals between them are named
here so that each unit can be built and tested on its own.

===================  ===============================================================
Module               Contents
===================  ===============================================================
``harar_part``       port registers, clocking, state memory and its arbiter, both SRAM instances
``lane``             sample buffer, block schedule, prefetch and write-back, NCOs, correlator
``sample_buffer``    fill side, banks, epoch counter, gap handling
``carrier_nco``      carrier phase accumulator and table
``code_nco``         code fraction, chip and period counts, C/A and L2C generators
``ca_code``          C/A G1 and G2
``l2c_code``         L2C CM and CL registers
``correlator``       replica shift register, LAGS accumulators, two dump sets
``lag_update``       lag memory client, dump jobs, closing sums
``loop_engine``      discriminators, loops, lock monitor, blend, record output
``loop_multiplier``  pipelined 18 x 18 signed multiplier
``slot_control``     commands, start-pending flops, slot status, active mask
``register_port``    ``cfg_`` decode, state and lag memory access, registers
``model_port``       ``mdl_`` buffer and state memory writes
``mbist_engine``     March C- engine, shared with the top
===================  ===============================================================

The lane (with ``lag_update``) connects to the rest of the partition through:

======================================  ===  ===================================================================
Signal                                  Dir  Function
======================================  ===  ===================================================================
``clk_core``                            in   ungated clock (sample port registers, fill gate)
``clk_root``                            in   clock after the partition root gate
``rst_n``                               in   partition reset
``test_mode``                           in   forces the lane's own clock gates on
``smp_*``                               in   the sample port, registered inside ``sample_buffer``
``slot_active[23:0]``                   in   slot mode is not IDLE
``start_pending[23:0]``                 in   slot has a start pending
``serve_starts``                        out  one-cycle pulse from a flop in the start cycle of a bank with a mark; the slots with a start pending in this cycle start in the block that follows
``bank_dropped``                        out  one-cycle pulse when a bank is dropped after ``smp_gap``
``epoch_number[23:0]``                  out  current partition epoch number
``block_count[31:0]``                   out  ``BLOCK`` register value
``slot_cycles[15:0]``                   out  ``SLOT_CYCLES`` register value
``block_cycles[15:0]``                  out  ``BLOCK_CYCLES`` register value
``lane_busy``                           out  a block, a dump job or a write-back is in progress
``lane_holding``                        out  from a flop: the lane holds words 8s to 8s+3 of ``lane_slot``, from the slot's swap to the last cycle of its write-back
``lane_slot[4:0]``                      out  the slot that ``lane_holding`` refers to
``sm_req``                              out  state memory request, always granted in the same cycle
``sm_write``                            out  write (all 64 bits) or read
``sm_addr[7:0]``                        out  word address
``sm_wdata[63:0]``                      out  write data
``sm_rvalid``                           in   read data of the lane's request three cycles earlier is on ``sm_rdata``
``sm_rdata[63:0]``                      in   state memory read data (a flop at the SRAM output)
``lag_men``, ``lag_wen``, ``lag_ren``   out  lag memory enables, from flops
``lag_addr[8:0]``, ``lag_din[63:0]``    out  lag memory address and write data, from flops
``lag_dout[63:0]``                      in   lag memory output
``lag_read_req``                        in   register read of lag word ``lag_read_addr[8:0]``
``lag_read_done``                       out  one-cycle pulse, data on ``lag_read_data[63:0]``
``job_valid``                           out  one-cycle pulse: closing sums of one slot's epoch
``job_slot[4:0]``, ``job_epoch[23:0]``  out  slot and epoch number of the close
``job_early_i``, ``job_early_q``        out  closing sums, 32 bits each
``job_prompt_i``, ``job_prompt_q``      out  closing sums, 32 bits each
``job_late_i``, ``job_late_q``          out  closing sums, 32 bits each
``job_noise_i``, ``job_noise_q``        out  closing sums, 32 bits each
``job_carrier_phase[63:0]``             out  carrier phase at the mark
``job_code_phase[63:0]``                out  code phase at the mark
======================================  ===  ===================================================================

The state memory read latency is three cycles: the arbiter registers the SRAM
inputs in the request cycle, the SRAM is clocked at the next edge, and its
output is registered at the edge after. The lag memory has the same latency.
The lane has the highest priority at the state memory, so its requests are
never delayed. The lane issues at most 6 reads and 4 writes per slot time.

``lag_read_req`` is held with its address until ``lag_read_done``, and no new
read starts in the cycle of ``lag_read_done``. The ``job_`` outputs are valid
in the cycle of ``job_valid`` only, so the loop engine takes them in that
cycle.
