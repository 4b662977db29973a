Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. A second review of the plan
followed. Each finding below was worked as a concrete case, and no
requirement was eased to remove one. The "covered by" column names the bench
run (``+test=NAME`` of ``harar_rot_tb``) or the check that shows the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one or two active slots the prefetch read a slot's words before its
       write-back, so the replica and carrier phase stepped back every block.
     - high
     - Every block ends with a tail that writes back its last slot and begins
       with a head that prefetches its first. Within a slot time the write-back
       precedes the prefetch. A slot's words are therefore written before they
       are read again at any slot count, and no forwarding path exists. The lag
       memory is updated by read-modify-write jobs in arrival order, so it has
       no such hazard either.
     - ``slots`` (one and two active slots per partition, lag sums and record
       phases against the reference)
   * - R2
     - A history block could wait longer than one epoch and go out mixing two
       epochs' prompts.
     - high
     - A block must start within one epoch of completing. One that has not
       started when its oldest entry would be overwritten is dropped whole and
       counted. Per-epoch records now have priority over blocks (second
       review, case 1), and a started block is sent whole.
     - ``stall`` (``obs_ready`` low for more than one epoch, drop counters
       against what was lost)
   * - R3
     - An active slot could never return to IDLE without a core reset.
     - medium
     - Slot commands (start, hand over, stop) in a field owned by the register
       port. Stop takes any mode to IDLE at the next epoch close, after a record
       marked final.
     - ``stop``
   * - R4
     - Four partitions' records of one slot time collided at a single-write
       framer FIFO.
     - medium
     - A one-record buffer per partition at the top, drained round robin into a
       16-word FIFO.
     - ``workload`` (every record of 96 slots counted, no drops)
   * - R5
     - A reset of one side of a sample FIFO left the other side live, so stale
       entries were read as samples.
     - high
     - Either reset clears both sides. The four streams share one FIFO with one
       pointer pair. The read side sees a synchronized writer-in-reset flag
       before any cleared pointer and then sends ``smp_gap``.
     - ``resets``
   * - R6
     - A ring write pending across a short core reset was performed after the
       reset.
     - medium
     - After its reset each side of the bridge takes the other side's
       synchronized level as already served.
     - ``resets`` (core and ring reset in each cycle of the handshake)
   * - R7
     - The band could not hold the coefficient memory beside the history
       memories.
     - high
     - Port groups moved to the partitions' outer ends with corridors at both
       band ends. North row hist0, coefficient memory, hist2. South row hist1,
       hist3. Memories at least 150 um apart, pins facing the middle row.
     - floorplan check (``tests/check_floorplan.py``), top global route
   * - R8
     - The partition port window was twice the corridor width.
     - medium
     - Ports within 260 um of the partition's outer end.
     - floorplan check, top global route
   * - R9
     - An epoch start inside a block needed a second dump set.
     - medium
     - An epoch dump set beside the end-of-block set. The lag update takes the
       sets in arrival order.
     - ``epochs`` (marks at samples 0, 1, 15, 16, 63 and in consecutive blocks)
   * - R10
     - The partition area estimate left 8.6 um2 for each logic cell.
     - medium
     - 25 um2 per cell, and the outline derived again from the first synthesis
       with scan.
     - first synthesis record in ``runs/``
   * - R11
     - An idle partition's root gate stopped sample capture and epoch counting.
     - high
     - The fill side and the epoch counter have a clock gate of their own ahead
       of the root gate.
     - ``wake``
   * - R12
     - An MBIST start with active slots broke the SRAM's BIST rule and the slot
       state.
     - medium
     - A start is refused unless every slot of the level is IDLE with no start
       pending and no access pending. The functional enable is held low around
       every ``A_BIST_EN`` change.
     - ``mbist``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 96 slots, history priority left per-epoch records waiting until
       most were dropped every 20th epoch.
     - high
     - Per-epoch records have priority over history blocks, switching only
       between whole blocks. The 2,016 history words of one epoch are sent in
       about 3,000 cycles.
     - ``workload`` (no drop at 96 slots over more than 20 epochs)
   * - 2
     - Forwarding from the lane hid new loop and model rates from a single
       active slot.
     - high
     - No forwarding path exists (R1). The applied rates and code settings are
       read from the state memory at every prefetch.
     - ``slots`` (one CLOSED slot whose rates change), ``handover``
   * - 3
     - An asynchronous sample reset of the read side could give partitions
       different samples, and four release synchronizers could misalign the
       streams.
     - high
     - The read side is never reset by ``rst_samp_n``. It stops reading on a
       two-stage flag while the pointer crosses in four stages. One FIFO with
       one pointer pair carries all four streams.
     - ``resets``, crossings check
   * - 4
     - A start waiting for its epoch mark was invisible to the root gate and to
       the MBIST rule.
     - medium
     - A start-pending flop per slot keeps the root gate on and makes an MBIST
       start refused. Slot starts are refused during MBIST.
     - ``mbist``
   * - 5
     - Dropping a bank after a sample reset lost its epoch mark.
     - medium
     - A dropped bank's mark moves to the first sample of the next bank, and the
       epoch is counted once. ``smp_gap`` tells the partitions to drop.
     - ``resets``

Review of the root gate change
------------------------------

The first power runs on a routed partition put the partial load at 54% of
full load against 45%, because the root gate stayed on whenever a slot was
active. The gate now closes between blocks. This change was reviewed in the
same way as the plan, by a reviewer who had no part in it and worked cases
through the specification and the RTL. The last sample of a bank, a dropped
bank, register accesses, starts, MBIST, loop jobs, records, resets and
``trk_active`` hold, since each opens the gate for its edge or lives on an
ungated clock. One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A model write granted between blocks reached the state memory only at
       the next root edge, up to 1,606 cycles later, with the memory enable
       held high and no clock. With the slot stopped in the meantime, the late
       edge fell on an idle slot.
     - low
     - The registered state memory enable holds the root gate on for the edge
       after the grant, as the lag memory enable does for the lag update's
       last write.
     - not by a bench run: the case was run once on a scratch partition
       bench with the SRAM enable observer, which failed before the fix and
       passed after it; ``make sram-enable`` passes on the twelve runs

Review of the port-register gates
---------------------------------

The idle power of run 022 missed its target because the top's ungated register
tree ran to the partitions' port registers at both ends of the band. Each
partition's port registers at the top therefore got a register-path and a
model-path gate (specification, Power). The change was reviewed by a reviewer
who had no part in it and read only the requirements and the changed
specification. The cases worked without a finding were a register access or
model transfer in the first cycle after a gate closes (the bridge's round
trip and the engine's slot sequence keep at least 14 and 8 cycles between
them), back-to-back accesses to both ends, a register access beside a pending
transfer, every reset in the middle of an access and an access right after
it, MBIST at both levels, scan shift with ``test_mode``, and the enable timing
across the band.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - "Open in the cycle of a bus request" could be read as the cycle in
       which ``cfg_req`` is high. The edge that sets ``cfg_req`` would then be
       lost, the bus would wait for an answer forever and the gate would stay
       open. The same reading of the model path loses the load edge.
     - medium
     - The specification gives each gate's rule by the edges it passes, as a
       table of enable terms, and says which registers each edge changes.
     - the gate proof (``make gate-proof``), which compares each module with
       its gates against the same module with every gate open
   * - 2
     - A ``cfg_req`` or ``mdl_valid`` arriving while the partition's root gate
       is closed would be lost, if the partition's port registers sat behind
       it.
     - medium
     - None needed in the design: the partition's ``cfg_`` and ``mdl_`` port
       registers and ``mdl_ready`` are on the ungated clock, and a registered
       request opens the root gate. The specification now says so.
     - ``partial`` and ``workload`` (register accesses and model transfers
       while blocks run and between them)
   * - 3
     - The partitions' clock pins stay on the ungated tree at both ends, so
       the change alone cannot take the tree off the band.
     - medium
     - The reason now names what the change removes (the port registers and
       the gates of their groups). The eight gates stand next to the register
       root, so only gated nets reach the ends, and the ungated tree's buffers
       are sized to their loads at the tree step.
     - the tree-step estimate of the placed top (run 023)
   * - 4
     - The top MBIST compares from the clients' memory output registers, and
       the specification gave no enable for the history units' and the model
       engine's unit gates.
     - medium
     - The specification states both gates' enables, and that the output
       registers sit on the ungated clock and load while the top MBIST runs.
     - ``mbist``
   * - 5
     - The gated port registers were reset by the middle reset copy, so that
       reset net reached both ends of the band.
     - low
     - Each partition's port registers at the top are reset by that
       partition's own reset copy, released on the same edge.
     - ``make reset-x``; recovery and removal in sign-off's timing
   * - 6
     - The order between a register write of word 8s+7 and a model transfer
       for the same idle slot was not stated.
     - low
     - The interface states it: the later write stays, and the model port
       goes first when both wait in one cycle.
     - none: both orders are allowed outcomes
   * - 7
     - A missed gate edge shows at the chip's ports only in a few cases, and
       the interface gives no bound on the ring's response time.
     - medium
     - The gate proof covers every edge of both modules. The idle gate check
       (``make clock-gates``) holds every gate's enable low through an idle
       epoch. The interface bounds a partition's answer at 80 cycles, which
       bounds the register path's gate. No bound at the ring's ports was
       added.
     - ``make gate-proof``, ``make clock-gates``
