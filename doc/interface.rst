Harar-ROT interfaces
====================

This note specifies what is seen at the ports of the chip (level ``harar_rot``)
and of a partition (level ``harar_part``), the register ring, the register map
and the observation records. It is written to be verified from. Where two
requests can meet on one address or resource, the outcome is stated, or it is
stated that the order is free.

All multi-bit fields are little-endian in bit numbering (bit 0 is the least
significant). Signed values are two's complement. "Cycle" without a clock name
means a ``clk_core`` cycle.

Chip ports
----------

========================  =====  ========  ==========================================================
Port                      Dir    Clock     Function
========================  =====  ========  ==========================================================
``clk_core``              in     --        core clock, 117.5 MHz (8.51 ns)
``rst_core_n``            in     async     core reset, active low
``clk_samp``              in     --        sample clock, 4.092 MHz (244.37 ns)
``rst_samp_n``            in     async     sample reset, active low
``clk_ring``              in     --        ring clock, 25 MHz (40 ns)
``rst_ring_n``            in     async     ring reset, active low
``samp_data[31:0]``       in     clk_samp  one sample of each stream per ``clk_samp`` rising edge
``obs_data[63:0]``        out    clk_core  observation word
``obs_valid``             out    clk_core  ``obs_data`` holds a word
``obs_ready``             in     clk_core  the receiver takes the word in this cycle
``ring_in_data[7:0]``     in     clk_ring  ring byte from the upstream node
``ring_in_valid``         in     clk_ring  ``ring_in_data`` holds a byte
``ring_out_data[7:0]``    out    clk_ring  ring byte to the downstream node
``ring_out_valid``        out    clk_ring  ``ring_out_data`` holds a byte
``epoch_tick``            in     clk_core  one-cycle pulse that starts an epoch
``test_mode``             in     static    1 in scan and test, 0 in function and MBIST
``scan_en``               in     static    scan shift enable
``scan_in[19:0]``         in     chain     scan chain inputs
``scan_out[19:0]``        out    chain     scan chain outputs
========================  =====  ========  ==========================================================

Stream s (0 rising L1, 1 rising L2, 2 setting L1, 3 setting L2) is carried in
``samp_data[8s+7:8s]``: the I sample in the upper nibble and the Q sample in
the lower nibble, each a 4-bit two's complement value, and goes to partition
s. A sample word is taken at every rising edge of ``clk_samp`` from the fourth
edge after the later release of ``rst_samp_n`` and ``rst_core_n``. There is no
valid signal.

``obs_data`` transfers a word in each cycle in which ``obs_valid`` and
``obs_ready`` are both 1. While ``obs_valid`` is 1 and ``obs_ready`` is 0,
``obs_data`` and ``obs_valid`` hold. Words of one record are never interleaved
with words of another record. ``obs_valid`` may fall between the words of a
record.

``epoch_tick`` marks the start of an epoch (1 ms in flight). Ticks must be at
least 7,400 cycles apart (four sample blocks). The testbench uses short
epochs of four or five blocks to keep runs short.

A sample is read from the FIFO 4 to 6 cycles after the ``clk_samp`` edge that
wrote it, at the fifth ``clk_core`` edge after it or at the sixth when the
first edge comes too close to take the write pointer. ``epoch_tick`` is
registered at its port, and a tick taken at one edge marks the first sample
read at a later edge. A tick taken from the sixth ``clk_core`` edge after one
``clk_samp`` edge up to the fourth after the next therefore marks the sample of
the next edge. A tick taken at the fifth edge may mark either sample.

Scan chains 0 to 15 belong to the partitions (chains 4p to 4p+3 to partition
p), chain 16 and 17 to the top's core domain, chain 18 to the sample domain and
chain 19 to the ring domain.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer of
its own domain. In test mode the synchronizers are bypassed.

==============  ==========  ===================================================================
Reset           Min length  What it clears
==============  ==========  ===================================================================
``rst_core_n``  1 us        every core-domain flop (partitions, model engine, framer, bridge core side), and both sides of the sample FIFO
``rst_samp_n``  1 us        both sides of the sample FIFO
``rst_ring_n``  1 us        the ring node and the ring side of the register bridge
==============  ==========  ===================================================================

The minimum length of 1 us covers four periods of the slowest clock
(``clk_samp``), so the sample FIFO's write side and every synchronizer that
sees the reset have settled before release. The resets may be asserted in any
order and together.

A reset of one domain alone has these effects:

- ``rst_core_n`` alone: every slot returns to IDLE and every partition and
  top register takes its reset value. The SRAM contents are kept but are not
  valid state: slots must be loaded again. The sample FIFO is emptied. A ring
  access that is pending in the core domain is answered with status
  ``CORE_RESET``, and so is every ring access made while the core domain is in
  reset. A write answered ``CORE_RESET`` may have been performed before the
  reset. No access raised before or during the core reset is performed after
  it.
- ``rst_samp_n`` alone: the FIFO's write side stops and is emptied. The core
  side sees a synchronized writer-in-reset flag within three cycles, stops
  reading before any cleared write pointer can reach its empty test, empties
  the FIFO, sends one ``smp_gap`` pulse to every partition and then holds
  ``smp_valid`` low until samples arrive again. Every partition drops the bank
  that it was filling, and every active slot sets the gap flag in its next
  record. Slots keep their state and continue at the next complete bank.
- ``rst_ring_n`` alone: the ring node drops any frame in progress and any
  response it owed. After the release the node starts a frame only at a valid
  byte that follows a ``clk_ring`` cycle in which it sampled ``ring_in_valid``
  low, so the rest of a frame cut by the reset, and every frame that follows
  it without an idle cycle, are dropped and not forwarded. An access already passed to the core domain completes
  there, but its response is lost. After the ring side's release it takes the
  synchronized acknowledge level as already served, so the old acknowledge is
  never taken as the answer to a new request.

  The node leaves reset at the second ``clk_ring`` edge after ``rst_ring_n``
  rises at its two-stage synchronizer, so ``ring_in_valid`` low at the third
  edge meets the upstream rule under Register ring. A rise that falls within
  the first stage's recovery or removal window of an edge can be taken one edge
  later; the node then leaves reset at the third edge and needs the idle cycle
  at the fourth. ``ring_in_valid`` low at the third and fourth edges after the
  rise meets the rule in both cases. An idle cycle at an earlier edge is not
  counted, since the node's idle flop is held in reset until then.

A port never accepts a transfer while the logic behind it is in reset: ring
bytes are ignored while ``rst_ring_n`` or its synchronizer holds the node in
reset, samples are not written while the FIFO's write side is in reset, and
``obs_valid`` is 0 while the core domain is in reset.

Register ring
-------------

The chip is one node of a ring of 8-bit links. Frames are 8 bytes long, sent
first byte first, with ``ring_*_valid`` high on each byte. A frame is 8
consecutive valid bytes: a cycle with valid low between the first and eighth
byte drops the partial frame. Frames may follow each other with no gap.
The link has no start marker, so after a ring reset or at power-up the
upstream node must leave ``ring_in_valid`` low for one cycle after the node's
reset has ended, before the first frame that the node is to take. Resets gives
the edge at which that reset ends.

=====  ===========  ================================================================
Byte   Bits         Field
=====  ===========  ================================================================
0      3:0          hop count
0      5:4          operation: 0 read request, 1 write request, 2 read response, 3 write response
0      7:6          status (responses, ignored in requests): 0 ``OK``, 1 ``REFUSED``, 2 ``CORE_RESET``, 3 ``BUSY``
1, 2   15:0         register address (byte 1 holds bits 15:8)
3..6   31:0         data (byte 3 holds bits 31:24)
7      7:0          tag, returned unchanged in the response
=====  ===========  ================================================================

A request frame with a hop count other than 0 is forwarded with the hop count
decreased by one. A request frame with a hop count of 0 is executed by this
node and not forwarded. The node then sends a response frame with hop count 0,
the operation changed to the matching response, the status, the same address
and tag, and the read data (a read) or the written data (a write). Response
frames from upstream are forwarded unchanged.

Frames are forwarded store-and-forward: a frame leaves the node after its
eighth byte has arrived, at least 9 ring cycles after its first byte. A
forwarded frame has priority over the node's own response, which is sent in
the first frame slot that is free. The node holds one access at a time, from the
request until its response frame starts to leave. A request for this node that
arrives while an access is outstanding is answered with status ``BUSY`` and is
not performed. The ``BUSY`` response leaves in the first free frame slot after
any forwarded frame and the node's own response, so on a free link its first
byte follows the request's last byte after 3 idle ring cycles.

A read that is not performed (``REFUSED``, ``CORE_RESET`` or ``BUSY``) carries
data 0. A write response carries the written data whatever its status.

An access to the core domain passes through a request and acknowledge bridge
with held data. A request made while the core domain is in reset, or pending
when it enters reset, is answered with ``CORE_RESET``. An access that a target
refuses is answered with ``REFUSED`` and has no effect.

Register map
------------

The 16-bit ring address selects a target in bits 15:12.

============  ==========================================================
Bits 15:12    Target
============  ==========================================================
0 to 3        partition 0 to 3, partition address in bits 11:0
4             top registers, register in bits 11:0
5             coefficient memory, bits 9:0 (word in 9:1, half in 0)
6 to 15       none: every access is ``REFUSED``, or ``CORE_RESET`` while the core domain is in reset
============  ==========================================================

A 64-bit memory word is accessed as two 32-bit halves: half 0 holds bits
31:0, half 1 bits 63:32. A write changes only the half that it addresses.

Partition address space
~~~~~~~~~~~~~~~~~~~~~~~

=============  =======  ===================================================================
Address        Access   Contents
=============  =======  ===================================================================
0x000-0x1FF    RW       state memory, word = address bits 8:1, half = bit 0
0x400-0x7FF    R        lag memory, word = address bits 9:1, half = bit 0
0x800          W        ``SLOT_CMD``: slot in bits 4:0, command in bits 6:5, bits 31:7 ignored
0x801          R        ``ACTIVE``: bit s is 1 while slot s is not IDLE or has a start pending
0x802          R        ``EPOCH``: partition epoch number, 24 bits
0x803          R        ``BLOCK``: sample banks completed, 32 bits, whether or not the lane runs a block for them (a dropped bank is not counted)
0x804          RW       ``MBIST``: write bit 0 = 1 to start; read: 0 busy, 1 done, 2 state memory failed, 3 lag memory failed
0x805          R        ``SLOT_CYCLES``: longest start-to-start time of two consecutive slot blocks in one block, since reset
0x806          R        ``BLOCK_CYCLES``: longest time from a block's head to the end of its tail, since reset
0x810-0x816    RW       loop gains ``K1``, ``K2``, ``K3``, ``KF1``, ``KF2``, ``KD1``, ``KD2``, 16-bit signed
0x817          RW       ``DISC_SHIFT``: prompt scaling shift, 5 bits (reset 8)
0x818          RW       ``LOCK_MIN``: least prompt magnitude for lock, 16 bits (reset 64)
0x840-0x857    R        ``SLOT_STATUS`` of slot 0 to 23 (below)
=============  =======  ===================================================================

Gains reset to 0 and read back in bits 15:0 with bits 31:16 at 0. A write to
a gain, ``DISC_SHIFT`` or ``LOCK_MIN`` that meets an epoch close is taken whole
by that close or by the next one, and the order is free. Every other
partition address is ``REFUSED``, and so are a read of ``SLOT_CMD`` and a
write of any address marked R.

``ACTIVE``, ``EPOCH``, ``BLOCK``, ``MBIST``, ``SLOT_CYCLES``, ``BLOCK_CYCLES``
and ``SLOT_STATUS`` read 0 after a core reset. ``SLOT_CYCLES`` stays 0 until a
block has held two slots, and ``BLOCK_CYCLES`` until the first block ends.

``SLOT_STATUS``: bits 1:0 mode (0 IDLE, 1 CLOSED, 2 BLEND, 3 OPEN), bit 2 start
pending, bits 4:3 command pending (0 none, 2 hand over, 3 stop), bits 8:5 lock
count, bit 9 locked, bits 14:10 history index, bit 15 gap pending (it can be
1 on an IDLE slot, see the specification, Sample blocks). At an
epoch close, ``SLOT_STATUS`` and ``ACTIVE`` may show the new mode, history
index or IDLE before the close has written words 8s+4 to 8s+6. The order
within the close's job is free.

Slot commands (``SLOT_CMD`` bits 6:5):

=======  ===============  ============================================================================
Code     Command          Accepted when, and effect
=======  ===============  ============================================================================
0        start CLOSED     slot IDLE, no start pending, no MBIST run. The slot starts at the partition's next epoch mark.
1        start OPEN       as start CLOSED, and the slot starts in OPEN
2        hand over now    slot CLOSED. At the slot's next epoch close the slot moves to BLEND.
3        stop             slot not IDLE: at the slot's next epoch close its record is marked final and the slot moves to IDLE. With a start pending: the start is withdrawn at once.
=======  ===============  ============================================================================

A command that is not accepted, and every command for slot 24 to 31, is
``REFUSED`` and has no effect. A later accepted command replaces a pending
hand over. A stop replaces any pending command. A hand over while a stop is
pending is accepted and leaves the stop in place.

State memory words. Slot s owns words 8s to 8s+7. Each word has one owner.

==========  =========  ===============================================================================
Word        Owner      Contents
==========  =========  ===============================================================================
8s+0        lane       carrier phase, unsigned 32.32 cycles
8s+1        lane       code phase: 31:0 chip fraction, 45:32 chip count, 52:46 period count, 53 half
8s+2        lane       code generator: C/A G1 in 9:0 and G2 in 19:10, or L2C CM in 26:0 and CL in 53:27
8s+3        lane       replica shift register, bit 0 newest
8s+4        loop       applied rates: 31:0 carrier (signed), 63:32 code (unsigned)
8s+5        loop       carrier loop: 31:0 frequency, 63:32 frequency rate
8s+6        loop       31:0 delay loop rate, 47:32 blend fraction, 55:48 previous I, 63:56 previous Q
8s+7        model      model rates: 31:0 carrier, 63:32 code
192+s       register   code settings: 26:0 CM initial state, 53:27 CL initial state, 54 code (0 C/A, 1 L2C), 56:55 lag spacing less one
216+s       register   handover: 23:0 epoch number, 24 enable, 40:25 blend step
240-255     --         not used: reads return 0, writes are ``REFUSED``
==========  =========  ===============================================================================

For C/A, bits 63:20 of word 8s+2 are not used, and their value after the lane
writes the word back is free.

A register write to words 8s to 8s+7 is ``REFUSED`` unless slot s is IDLE with
no start pending. After a stop the words of slot s stay refused until the
final close and the lane are done with them:

- Every word 8s to 8s+7 is refused until the final record is sent. A request
  that reaches ``cfg_req`` two cycles before the final record's header is on
  ``trk_``, or later, is accepted.
- Words 8s to 8s+3 are also refused until the lane has written them back
  after the block that holds the final close. The write-back ends 80 + 68k
  cycles after the block's start cycle, where k is the number of slots
  processed before s in that block, and the start cycle is the third cycle
  after the one in which ``smp_valid`` carries the bank's 64th sample. A
  request that reaches ``cfg_req`` in the last write-back cycle or later is
  accepted. The write-back ends at most 14 cycles after the final record's
  header, and can end before it.

Words 192 to 239 may be written at any time. A write to a
lane word takes effect at the slot's next block, a write to a handover word at
the slot's next epoch close. Register reads of any word are always accepted
and return the value in memory at the time of the read. A read of a slot
word while the slot is active may return the value before or after an update
in the same block: the order is free. A register write of word 8s+7 and a
model transfer for slot s (possible while s is IDLE) write the same word, and
the one that the state memory takes last stays. The model port goes first
when both wait in the same cycle, and otherwise the order is free.

Lag memory word ``s * LAGS + k`` holds the running sums of slot s, lag k:
signed I in bits 31:0 and signed Q in bits 63:32. Reads while a slot is active
return the sums before or after the current block's update: the order is
free.

Top registers
~~~~~~~~~~~~~

=======  =======  ===================================================================
Address  Access   Contents
=======  =======  ===================================================================
0x000    R        ``ID``: 0x48524F54
0x001    R        ``TICKS``: epoch ticks seen, 24 bits
0x002    RW       ``MBIST``: write bit 0 = 1 to start; read: 0 busy, 1 done, 6:2 failed memory (coefficient, hist0..hist3)
0x010    R        ``RECORD_DROPS``: per-epoch records dropped, 16 bits each of partition 0 (15:0) and 1 (31:16)
0x011    R        ``RECORD_DROPS``: partitions 2 (15:0) and 3 (31:16)
0x012    R        ``HISTORY_DROPS``: history blocks dropped, 16 bits
0x013    R        ``WORDS_SENT``: observation words sent, 32 bits, wraps
=======  =======  ===================================================================

Counters saturate at their maximum, except ``WORDS_SENT``. Every other top
address is ``REFUSED``, and so is a write to any register but ``MBIST``.

An MBIST start (partition or top) is ``REFUSED`` while that level's run is
busy, and unless every slot of that level is IDLE with no start pending (the
top: every slot of the chip) and no other register or model access to that
level is pending. The top also refuses a start while a history block is
waiting or being sent, or while the model engine has a pass, a queued access
or model rates not yet taken. A partition also refuses a start while its lane
or loop engine is still busy. The loop engine counts as busy for 68 cycles
after each record header, so after the last slot stops this lasts until the
end of the current block or 68 cycles after the final record's header,
whichever is later. A write to either ``MBIST`` register with
bit 0 at 0 is answered ``OK`` and has no effect. A partition's run may overlap
the top's run.

The partition's done bit is set when both of its memories have been tested,
and a start clears done and both failed bits. At either level a failed bit is
set at the first read that differs, so it can read 1 while the run is still
busy. While a run is busy, accesses to
that level's memories are ``REFUSED`` and slot starts are ``REFUSED``. During
a top run this holds for ``SLOT_CMD`` starts (codes 0 and 1) to every
partition. After a run every tested memory holds zeros (the last March element
reads 0), so slots must be loaded again.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Global slot g = 24p + s holds words 5g to 5g+4 (96 slots, 480 words), each a
signed 32.32 value:

====  ======================================
Word  Contents
====  ======================================
5g+0  carrier rate
5g+1  carrier rate step
5g+2  carrier rate step change
5g+3  code rate
5g+4  code rate step
====  ======================================

Ring addresses 0x5000 to 0x53FF reach the memory, so words 480 to 511 can be
read and written although no slot uses them. Addresses 0x5400 to 0x5FFF are
``REFUSED``.

The model engine is the only writer of this memory. A ring write is queued
and performed by the model engine between slot updates, and the ring access
completes after the write. Whether an epoch's update of slot g reads the
value before or after a queued write to slot g is free: software writes a
slot's coefficients while the slot is IDLE.

Partition ports
---------------

Every partition port is registered inside the partition, and every top output
to a partition comes from a top register.

==========================  ===  ==========================================================
Port                        Dir  Function
==========================  ===  ==========================================================
``clk_core``                in   core clock
``rst_core_n``              in   reset, already synchronized by the top
``smp_valid``               in   one sample in ``smp_data``
``smp_data[7:0]``           in   I in 7:4, Q in 3:0
``smp_epoch``               in   with ``smp_valid``: this sample is the first of an epoch
``smp_gap``                 in   one-cycle pulse: the sample stream broke, drop the bank being filled
``cfg_req``                 in   one-cycle request pulse with ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
``cfg_write``               in   1 write, 0 read
``cfg_addr[11:0]``          in   partition address
``cfg_wdata[31:0]``         in   write data
``cfg_ack``                 out  one-cycle answer pulse with ``cfg_err`` and ``cfg_rdata``
``cfg_err``                 out  the access was refused
``cfg_rdata[31:0]``         out  read data (0 for writes and refused accesses)
``mdl_valid``               in   model rates for one slot
``mdl_slot[4:0]``           in   slot 0 to 23
``mdl_carrier_rate[31:0]``  in   model carrier rate
``mdl_code_rate[31:0]``     in   model code rate
``mdl_ready``               out  the partition takes ``mdl_*`` in a cycle with ``mdl_valid``
``trk_valid``               out  ``trk_data`` holds a record word
``trk_data[63:0]``          out  record words: header, carrier phase, code phase, prompt
``trk_active[23:0]``        out  bit s: slot s not IDLE or start pending
``test_mode``               in   test mode
``scan_en``                 in   scan shift enable
``scan_in[3:0]``            in   scan chain inputs
``scan_out[3:0]``           out  scan chain outputs
==========================  ===  ==========================================================

``cfg_``: the top sends at most one request to a partition until its
``cfg_ack``. The answer comes at most 80 cycles after the request.

``mdl_``: a transfer takes place in each cycle with ``mdl_valid`` and
``mdl_ready`` both 1. The top holds ``mdl_*`` until then. The rates are
written to word 8s+7 of the state memory. The partition holds one transfer:
``mdl_ready`` is 0 in the cycle after a transfer and until its write is
granted. A transfer with ``mdl_slot`` above 23 is taken and dropped. No
transfer may be sent while the partition's MBIST runs. One that is sent then
is taken and written after the run.

``trk_``: a record is four words in four consecutive cycles with ``trk_valid``
high, in the order header, carrier phase, code phase, prompt. A partition sends
at most one record in any 68 cycles. ``trk_`` has no ready.

``smp_``: ``smp_valid`` is high for one cycle per sample, at most once in
every 26 cycles (4.092 Msps gives one in 28.7). A block of 24 slots takes
1,644 cycles and the hand-over of its bank 2 more, so 64 samples must take at
least 1,646 cycles, which one sample in 26 cycles or more gives. Faster input
is forbidden. ``smp_gap`` never comes with ``smp_valid``.

Observation records
-------------------

A partition's record header (``trk_`` word 0):

======  ==================================================================
Bits    Field
======  ==================================================================
4:0     slot
6:5     mode after this epoch close (0 IDLE, 1 CLOSED, 2 BLEND, 3 OPEN)
7       final: the slot stopped at this epoch close
8       gap: samples were lost since the slot's previous record
9       locked
10      first: the first record after a start
15:11   history index of this record's prompt (0 to 19)
39:16   epoch number at which the epoch closed
55:40   blend fraction after this epoch close
63:56   0
======  ==================================================================

Word 1 is the carrier phase and word 2 the code phase (the formats of state
words 8s+0 and 8s+1) at the epoch mark that closes the epoch, before the mark's
sample is processed. Word 3 is
the prompt sum of the epoch that closes: I in bits 31:0, Q in bits 63:32.

On ``obs_`` the top sends two kinds of record. The header is the partition's
header with bits 63:60 giving the kind and bits 59:58 the partition:

======  =======================  ============================================================
Kind    Name                     Words
======  =======================  ============================================================
1       epoch record             header, carrier phase, code phase (3 words)
2       history block            header, then the 20 prompts of the slot, oldest first (21 words)
======  =======================  ============================================================

A history block's header is the header of the record whose prompt completed
the block (history index 19), with kind 2. Every 20 records of a slot complete
one block.

Order and priority at the framer: each partition's record lands in a record
buffer of its own at the top (one record). The buffers are drained round robin
into a framer FIFO of 16 words. A waiting epoch record has priority over a
history block, but a history block that has started is sent whole before
anything else. A history block must be sent within one epoch of its
completion: a block that has not started when the slot's next prompt would
overwrite its oldest entry is dropped whole and counted in ``HISTORY_DROPS``.
A record that arrives from a partition while that partition's record buffer is
still full is dropped whole and counted in ``RECORD_DROPS``. Its prompt is
still written into the history, so history blocks stay complete. While
``obs_ready`` is high no record and no block is dropped at any load up to 96
active slots.
