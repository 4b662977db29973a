Reference model
===============

The reference model is a Python package (``model/``) that computes, bit for
bit, what a partition writes to its memories and sends on ``trk_``. It is
written from the specification and the interface note, not from the RTL, and
the testbench compares the RTL against it. Arithmetic is done on Python
integers with explicit wrapping and saturation, so every result is exact.
NumPy is used for code sequences and for the float receiver in the tests.

Structure
---------

=====================  =====================================================================
Module                 Contents
=====================  =====================================================================
``codes``              C/A G1 and G2, G2 load values per PRN, L2C CM and CL steps
``lane``               one slot's block: carrier NCO and table, code NCO, replica, lag accumulators, epoch split
``lag_update``         running sums, closing sums, opening sums
``loop_engine``        discriminators, lock monitor, carrier and delay loops, mode changes, applied rates, record
``model_engine``       coefficient polynomials and the rates sent on ``mdl_``
``framer``             epoch record and history block words on ``obs_``
``partition``          transaction model of one partition and its register port
``words``              every state, lag, register and record word format
``synthetic``          4-bit C/A test signals and replica histories
``gen_vectors``        vector files for the testbench
=====================  =====================================================================

The partition model takes events in order: a complete bank (64 samples and an
optional mark index), a gap (``smp_gap``, with or without a dropped mark), a
register write and a model write. Between banks everything is settled, so the
model follows the order of the specification without cycle timing:

- A start is served in the next bank with a mark. The slot's block runs over
  all 64 samples, its epoch dump is discarded and the samples from the mark on
  become its opening sums.
- Each active slot is processed in ascending order. Its lane words are written
  back, the epoch dump job runs before the end-of-block job, and the loop
  engine job follows the epoch dump job.
- New applied rates are used from the slot's next bank. A model write is
  taken at once, also for an IDLE slot.
- A pending hand over or stop is acted on at the slot's next epoch close.

The epoch number increments with every mark, and a dropped mark is counted
once and moves to sample 0 of the next bank.

Running
-------

The model needs NumPy and the tests need pytest (``model/requirements.txt``).
The tests run from the repository root in about one second::

    python3 -m pytest tests/ -q

The vector files for the testbench are written with::

    python3 -m model.gen_vectors OUTDIR

Tests
-----

=========================  =========================================================================
File                       Checks
=========================  =========================================================================
``test_model_codes``       first 10 C/A chips of PRN 1 to 4 (IS-GPS-200, table 3-Ia), G2 loads from taps and from delays for PRN 1 to 32, C/A period and balance, L2C CM and CL end states (IS-GPS-200, table 3-IIa), CM and CL reloads, half toggling, a loaded L2C chip count of 10,230 or more (no reload until the 14-bit count wraps and comes round)
``test_model_lane``        slot blocks against a closed-form evaluation (C/A and L2C, spacing 1 to 4, marks at 0, 1, 15, 16 and 63), correlation of a 4-bit C/A signal against a float receiver (peak, early and late at 0.75, sign of I and Q for four carrier phases)
``test_model_loop``        saturation of every discriminator, lock count, 32-bit wrapping of the loops, blend rate and its saturated difference, blend reaching 0xFFFF, mode priority
``test_model_engine``      coefficient update against the closed-form polynomial, delivery order, wrapping
``test_model_words``       round trips and bit positions of every word format
``test_model_partition``   starts, closes and lag sums over several epochs against direct sums, rate timing, commands and refusals, gaps (also a flag pending on an IDLE slot kept over a start), history blocks, vector files
=========================  =========================================================================

Each comparison also has a test with a wrong input that must not match: a
wrong G2 tap or load, an L2C tap flipped, a negated sine table, a wrong
spacing, the new step used too early in the polynomial, a shifted field, and a
changed gain.

The L2C known-answer tests load the initial states of IS-GPS-200 table 3-IIa
as they are printed and reach the table's CM end states of PRN 1 to 3 and the
CL end state of PRN 1 with the specified right shift. The left shift with
output bit 26 and the polynomial's own taps (27'h1292A79) gives 431652030
octal for PRN 1 instead of 552566002, and is kept as a form that must not
match.

Vector files
------------

Every file begins with one ``//`` comment line, which ``$readmemh`` skips, and
then holds one value per line in hexadecimal. Lag sums use the lag memory
format (I in bits 31:0, Q in bits 63:32, each sign-extended to 32 bits).

==========================  =====  =================================================================
File                        Lines  Contents
==========================  =====  =================================================================
``ca_prn01.hex`` to ``04``  2,046  C/A chips (0 or 1) from G1 all ones and the PRN's G2 load
``l2c_prn01.hex``           2,000  L2C chips of PRN 1 from half 0 and chip count 0, CM and CL alternately
``block_state_in.hex``      6      state words 8s+0 to 8s+4, then code settings 192+s (C/A PRN 3)
``block_samples.hex``       64     samples, I in bits 7:4 and Q in bits 3:0
``block_lags_in.hex``       16     running sums before the block
``block0_*``                       the block without a mark
``block1_*``                       the block with a mark at sample 17
``blockN_state_out.hex``    4      state words 8s+0 to 8s+3 after the block
``blockN_end_dump.hex``     16     end-of-block dump set
``blockN_lags_out.hex``     16     running sums after the end-of-block job
``block1_epoch_dump.hex``   16     epoch dump set
``block1_closing.hex``      6      early, prompt, late and noise closing sums, carrier and code phase at the mark
==========================  =====  =================================================================

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes these readings:

- The record's carrier and code phases are those taken at the mark that
  closes the epoch (the phase before sample e). The interface note says "at
  the first sample of the epoch that closes", which no state word could hold
  for a whole epoch.
- The epoch number of a close, compared with the handover epoch, is the
  partition epoch number after the increment by the closing mark.
- In OPEN, words 8s+5 and 8s+6 are left as they are, including the previous
  prompt and the blend fraction. Only word 8s+4 is written.
- At a stop, the loops are updated as in the slot's mode before the close,
  the applied rate follows that mode, and the blend fraction is not stepped.
- The lock monitor runs in every mode. A loss of lock acts only in CLOSED.
  The lock count stops at 15.
- A hand over accepted while a stop is pending leaves the stop pending.
- In BLEND the code rates are taken as unsigned and the carrier rates as
  signed before the difference is saturated to 32 bits signed.
- ``SLOT_STATUS`` shows the history index of the slot's next record.
- The gap flag is set for slots that are not IDLE. A start does not clear it,
  so a flag left pending on an IDLE slot (a bank dropped in the cycle of its
  final close) is reported by the first record after its next start.
- For C/A the half bit stays 0.

What it leaves out
------------------

The model has no cycle timing. It does not give the slot schedule, the state
and lag memory arbitration, ``SLOT_CYCLES`` or ``BLOCK_CYCLES``, MBIST, the
sample FIFO and resets, the register ring and bridge, the cycles after a
stop in which the slot's words are still refused, or the framer's FIFO,
round robin and drop counters. A read of a register that it does not model
raises ``NotModeled`` instead of returning a value. The framer functions give
the words per partition and kind, since the merged order on ``obs_`` depends
on timing.
