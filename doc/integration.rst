Integration notes
=================

Harar-ROT is delivered as one hard block, ``harar_rot``, of 3,888.96 x
2,627.10 um in IHP SG13G2. It holds four copies of the partition
``harar_part`` (1,884.00 x 941.22 um each, in R0, MY, MX and R180), five
512x64 SRAMs in the band between them, and the top's own logic. The block
runs on one supply pair (``VDD``, ``VSS``, 1.2 V nominal) and three mutually
asynchronous clocks. These notes are for the team that places the block in
the receiver.

Unless a figure names another run, it comes from the top's and the
partition's final databases of run 024, a clean ``make signoff`` build, or
from the hand-off views that ``make handoff`` wrote from exactly these
databases. Run 025 redid the top's ECO stage in the same build: the top
that it signed off differs from run 024's by its ECO cells, among them a
delay cell ahead of the port buffers of ``obs_data[8]`` and
``obs_data[18]`` and a clock buffer of ``u_framer.word_sent_reg``. The
hand-off views were written again from run 025's databases, but the
figures of the tables below were not measured again on them.

Hand-off files
--------------

``make handoff`` writes every view of both levels from each level's final
database alone (``results/6_final.odb`` with ``6_final.sdc``,
``6_final.gds`` and ``6_final.v``). It never starts the flow, so both levels
must be routed first. The files go to ``build/handoff/LEVEL/`` (``HANDOFF_DIR``
moves them), and ``build/handoff/manifest.txt`` lists every file as
``LEVEL/NAME SIZE SHA256``. The target fails if any file is missing or
empty.

==========================  ==================================================  ==============================================
File                        Built from                                          Leaves out
==========================  ==================================================  ==============================================
``LEVEL.gds``               ``6_final.gds`` as the flow streamed it, with the   metal density fill (the flow runs none)
                            kit's cells and SRAMs, and at the top the
                            partition's GDS merged in
``LEVEL.lef``               OpenROAD ``write_abstract_lef``                     the metal inside the level on each pin's net
                            ``-bloat_occupied_layers`` on ``6_final.odb``,      (``ANTENNAPARTIALMETALAREA``), and any
                            with antenna areas added per pin (below)            opening in the obstruction
``LEVEL_CORNER.lib``        OpenSTA ``write_timing_model``, one corner per      derates, clock uncertainty, power, slew and
                            session, on ``6_final.sdc`` with the extracted      capacitance limits
                            SPEF of that corner
``LEVEL.v``                 ``write_verilog`` on ``6_final.odb``, identical to  fill, tap and diode cells
                            ``6_final.v`` (the target compares them)
``LEVEL.pg.v``              as ``LEVEL.v``, with supply pins                    fill, tap and diode cells
``LEVEL_CORNER.spef``       extraction as sign-off extracts (below)             the inside of the partitions and SRAMs
``LEVEL.MODE.sdc``          ``constraints/LEVEL.MODE.sdc`` read on the          the flow's own margins and test-pin settings
                            extracted layout, then written by OpenSTA
                            ``write_sdc``
==========================  ==================================================  ==============================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C for the cells, -55 C for the SRAM views). MODE is ``func``,
``shift`` or ``mbist``.

Extraction
~~~~~~~~~~

The SPEF files are extracted with the platform's rules and the kit's LEF
resistance of each cut, and every capacitance is scaled by 1.12 at the slow
corner, 1.0 at the typical and 0.88 at the fast one. This is the extraction
that sign-off makes for its timing, and the one that the top's ECO stage
mended against (``flow/signoff_parasitics.tcl``).

Liberty views
~~~~~~~~~~~~~

A session with several corners loaded writes the slow clock-to-output into
every view, so each corner has a session of its own. Each session reads that
corner's SPEF and stops unless every loaded driver and every port net is
annotated. A SPEF read under a name of its own (``read_spef -name``) is not
timed at all, and the timing model then comes out about 0.4 ns fast with
zero pin capacitance. We hit that once while building the views.

The models time the flow's final constraints, in which ``scan_en`` and
``test_mode`` are free, so each model holds the functional and the scan
arcs together. The clock ports lose their driving cell for the model, because
the receiver drives them from its own tree. Setup and hold are scalar
values, and the clock-to-output arcs are tables over the output load. The
supply pins appear in the views as plain inputs without arcs.

Constraints
~~~~~~~~~~~

Each mode's constraints are read on the extracted layout at all three
corners with the clock tree built, so every port delay names the register
nearest the mean clock arrival at every corner as its ``-reference_pin``. The
written file holds only resolved names and numbers. The target reads it
again with OpenSTA on the hand-off netlist and Liberty alone, and any warning
fails it.

Pins
----

Every signal pin is a 0.2 x 1.0 um rectangle on the die edge. On the north
and south edges the pins alternate between Metal2 and Metal4 at a 0.48 um
pitch, and on the east and west edges between Metal3 and Metal5 at 0.84 um.
Positions are pin centres in um from the lower-left corner of the block in
R0.

=======================  =====  ===============  =====================  ==========  =========  ========
Pins                     Side   Layers           Position along edge    Clock       func (ns)  shift
=======================  =====  ===============  =====================  ==========  =========  ========
``clk_ring``             north  Metal2           x 1,939.68             --          --         --
``rst_ring_n``           north  Metal4           x 1,940.16             clk_ring    16.0       16.0
``ring_in_valid``        north  Metal2           x 1,940.64             clk_ring    16.0       16.0
``ring_in_data[7:0]``    north  Metal2, Metal4   x 1,941.12 - 1,944.48  clk_ring    16.0       16.0
``ring_out_valid``       north  Metal4           x 1,944.96             clk_ring    16.0       16.0
``ring_out_data[7:0]``   north  Metal2, Metal4   x 1,945.44 - 1,948.80  clk_ring    16.0       16.0
``obs_valid``            east   Metal3           y 1,286.46             clk_core    4.3        16.0
``obs_ready``            east   Metal5           y 1,287.30             clk_core    4.3        16.0
``obs_data[63:0]``       east   Metal3, Metal5   y 1,288.14 - 1,341.06  clk_core    4.3        16.0
``clk_core``             south  Metal2           x 1,933.92             --          --         --
``rst_core_n``           south  Metal4           x 1,934.40             clk_core    3.404      16.0
``epoch_tick``           south  Metal2           x 1,934.88             clk_core    3.4        16.0
``test_mode``            south  Metal4           x 1,935.36             clk_core    3.404      16.0
``scan_en``              south  Metal2           x 1,935.84             clk_core    3.404      16.0
``scan_in[19:0]``        south  Metal2, Metal4   x 1,936.32 - 1,945.44  chain's     see below  16.0
``scan_out[19:0]``       south  Metal2, Metal4   x 1,945.92 - 1,955.04  chain's     see below  16.0
``clk_samp``             west   Metal3           y 1,299.90             --          --         --
``rst_samp_n``           west   Metal5           y 1,300.74             clk_samp    97.748     16.0
``samp_data[31:0]``      west   Metal3, Metal5   y 1,301.58 - 1,327.62  clk_samp    98.0       16.0
=======================  =====  ===============  =====================  ==========  =========  ========

The budget is the largest input or output delay outside the block, with a
minimum of 0 in every mode. It counts from the mean clock arrival at the
block's registers of that interface (Clocks, below), not from the clock pin.
Scan ports 0 to 17 have 3.404 ns on ``clk_core`` in func, port 18 has 97.748
ns on ``clk_samp`` and port 19 16.0 ns on ``clk_ring``. In mbist the budgets
are those of func. Every input is timed as driven by ``sg13g2_buf_4``, every
output with 10 fF, and ``obs_data`` and ``obs_valid`` with 30 fF, since the
observation sink is a distant neighbor.

Every pin with its layer, centre and budgets is listed in
``flow/handoff/harar_rot_pins.csv``. That file is generated by ``make
pin-table`` from the final top and its hand-off constraints of func and
shift, and is not edited by hand:

.. csv-table:: Pins of harar_rot (generated, run 024)
   :file: ../flow/handoff/harar_rot_pins.csv
   :header-rows: 1

Inside the block, each partition's 263 pins sit on its inner long edge
within 4.3 to 255.8 um of its outer end, alternating between Metal2 and
Metal4 at 0.96 um, with ``clk_core`` at 130.1 um.

Clocks
------

==========  ==========  =========  ======  ===========================================
Clock       Pin         Period     Side    Mean arrival at the registers, slow / typ / fast
==========  ==========  =========  ======  ===========================================
clk_core    clk_core    8.51 ns    south   5.334 / 3.267 / 2.096 ns
clk_samp    clk_samp    244.37 ns  west    0.888 / 0.556 / 0.365 ns
clk_ring    clk_ring    40.0 ns    north   1.412 / 0.889 / 0.588 ns
==========  ==========  =========  ======  ===========================================

The three clocks are asynchronous to each other, and every crossing between
them is inside the top (sample FIFO, register bridge, reset flags). The
receiver needs no relation between them. In shift mode every clock pin runs
at 40 ns.

The mean arrivals above are measured from the clock pin with the
``sg13g2_buf_4`` driver of the constraints, on the hand-off SPEF. Inside a
partition the core clock's mean arrival is 3.177 / 1.965 / 1.283 ns from the
partition's own pin. Every port budget counts from the mean arrival of its
clock, so the receiver's registers on ``obs_`` and ``epoch_tick`` must be
clocked at about 5.3 ns after ``clk_core`` reaches the pin at the slow
corner, or the budgets move by the difference. The Liberty arcs count from
the clock pin and therefore carry the insertion delay:

==================  ========  ==================================  ==================================
Pins                Clock     slow                                fast
==================  ========  ==================================  ==================================
``clk_core``        --        tree 3.332 to 5.989 ns, 195.6 fF    tree 1.375 to 2.468 ns, 156.6 fF
``clk_ring``        --        tree 0.916 to 1.269 ns, 226.3 fF    tree 0.438 to 0.561 ns, 183.7 fF
``clk_samp``        --        tree 0.722 to 0.877 ns, 37.7 fF     tree 0.304 to 0.377 ns, 35.5 fF
``epoch_tick``      clk_core  setup -3.601, hold 3.711 ns         setup -1.555, hold 1.600 ns
``obs_ready``       clk_core  setup -2.385, hold 3.503 ns         setup -1.005, hold 1.480 ns
``obs_data``        clk_core  clock to output 5.424 to 6.896 ns   clock to output 2.170 to 2.756 ns
``obs_valid``       clk_core  clock to output 6.081 to 6.179 ns   clock to output 2.477 to 2.512 ns
``samp_data``       clk_samp  setup 0.914, hold 0.108 ns          setup 0.272, hold 0.088 ns
``ring_in_data``    clk_ring  setup 0.827, hold 0.118 ns          setup 0.327, hold 0.104 ns
``ring_out_data``   clk_ring  clock to output 1.603 to 2.632 ns   clock to output 0.744 to 1.083 ns
==================  ========  ==================================  ==================================

Setup and hold are the worst over the pins of the group. Clock-to-output
values are for a 1 fF load, the first point of the tables.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer
in its own clock. The resets may be asserted in any order and together.

==============  ==========  ===============================================================
Reset           Min length  What it clears
==============  ==========  ===============================================================
``rst_core_n``  1 us        every core-domain flop (partitions, model engine, framer,
                            bridge core side) and both sides of the sample FIFO
``rst_samp_n``  1 us        both sides of the sample FIFO
``rst_ring_n``  1 us        the ring node and the ring side of the register bridge
==============  ==========  ===============================================================

1 us is four periods of ``clk_samp``, the slowest clock. Every core-domain
flop leaves reset at the third ``clk_core`` edge after ``rst_core_n`` rises.
The effects of one reset alone, and what the ports do meanwhile, are in the
interface note (Resets). With ``test_mode`` at 1 the synchronizers are
bypassed and ``rst_core_n`` drives the seven reset nets of the core domain
directly.

Supply
------

Supply enters at five TopMetal2 taps per rail on the north edge and five on
the south edge. Each tap is 10 x 10 um, on the end of a TopMetal2 strap,
from y 0 to 10 um on the south edge and from y 2,617.10 to 2,627.10 um on the
north edge:

======  ======================================================================
Rail    Tap centres, x (um), the same on both edges
======  ======================================================================
VDD     443.60, 1,213.20, 1,982.80, 2,752.40, 3,522.00
VSS     405.12, 1,174.72, 1,944.32, 2,713.92, 3,483.52
======  ======================================================================

Inside, 10 um TopMetal2 straps run north to south over the whole die at
76.96 um, on top of the partitions' 4 um TopMetal1 straps (their supply
pins), and a 10 um TopMetal1 ring runs in the die margin. TopMetal2 is the
kit's top routing layer, so the block expects no grid above it. The
receiver's grid must reach all 20 taps from outside the die edge, on
TopMetal2.

At full load the block draws 75.107 mW at the typical corner over the
steady part of the workload, with the SRAMs from their counted accesses
(60.059 mW in standard cells and 15.048 mW in the 13 memories, run 024). That
is 62.6 mA per rail at 1.2 V and 78.2 mA at 1.25 times full load, about 7.8
mA per tap. In idle the block draws 4.750 mW. Fed at the ten taps of each
rail, the static drop over both levels at 1.25 times full load is 0.171% on
VDD and 0.155% on VSS against 2% (``make ir-budget``), with the memories at
the power check's lower figure (63.893 mW in all). Scaled to the total with
the counted memories, the drop is about 0.20% and 0.18%. The drop of the
receiver's grid up to the taps adds to these figures.

Keep-out
--------

A 150 x 150 um keep-out for the process and temperature monitor sits in the
band, east of the die centre:

=====================  ====================================================
Item                   Coordinates (um)
=====================  ====================================================
keep-out               (2,269.44, 1,239.84) to (2,419.44, 1,389.84)
placement blockage     the keep-out with a 4 um halo
routing obstruction    the keep-out, on Metal1 to Metal5
=====================  ====================================================

No cell of the block stands in it and no wire of the block runs over it on
Metal1 to Metal5. Only TopMetal1 and TopMetal2 may cross it. Four TopMetal1
wire segments of two signal nets and the TopMetal2 supply straps pass over
it. The monitor itself is not part of this release (Known limits).

Routing layers
--------------

===========  =====================  =============================================
Level        Signal routing         Supply grid
===========  =====================  =============================================
harar_part   Metal2 to Metal5       Metal1 rails, Metal5 straps over the SRAMs,
                                    TopMetal1 straps (the supply pins)
harar_rot    Metal2 to TopMetal1    Metal1 rails in the band, Metal5 straps over
                                    the SRAMs, TopMetal1 ring, TopMetal2 straps
                                    and taps
===========  =====================  =============================================

The SRAMs block Metal1 to Metal4 over their area. The top's TopMetal1
carries 17.6 mm of signal wire in all. The abstract of each level obstructs
every layer from Metal1 to its top layer over its whole area, so the
receiver routes nothing over the block.

Antennas
--------

OpenROAD's abstract carries no antenna data, so the hand-off adds, for each
signal pin, the gate area that the pin's net reaches inside the level
(``ANTENNAGATEAREA``) and the diffusion on that net from diodes and drivers
(``ANTENNADIFFAREA``), both on the pin's layer. The areas are summed from the
kit's LEF values of the cells on the net in the final database, and the
written abstract is read back and compared pin by pin.

=============  ===========  =====  =======================  =================================
Level          Pins         Count  Gate area (um2)          Diffusion (um2)
=============  ===========  =====  =======================  =================================
harar_part     inputs       135    0.1092 to 0.4238         2.0154, 4.0308 on ``clk_core``
harar_part     outputs      128    --                       0.7068 to 0.7086 (driver)
harar_rot      inputs       71     0.1807 to 1.4508         none on 62, 2.0154 to 6.0462 on 9
harar_rot      outputs      94     --                       0.7068 to 2.8272 (driver)
=============  ===========  =====  =======================  =================================

Every partition input is protected by an ``sg13g2_antennanp`` diode beside
its pin inside the partition (``flow/input_diodes.tcl``), which raises the
kit's limit on the cumulative ratio from 200 to over 3,200. The partition's
antenna repair added a second diode on ``clk_core``. The top also places a
diode beside every partition input pin and beside every top gate that a
partition output drives, unless a driver or diode of the top already stands
within 10 um (``flow/diodes.tcl``). A level that instantiates the partition
must do the same, because the abstract does not show where the partition's
own drivers join its output nets.

Each input of the block reaches one gate, its port buffer or the first clock
buffer (``clk_ring`` and ``clk_samp`` two). 9 of the 71 inputs also have one
to three diodes that the top's antenna repair placed. The other 62 (the
three clock pins, the resets other than ``rst_ring_n``, ``epoch_tick``,
``obs_ready``, ``ring_in_valid``, ``test_mode``, ``scan_en``, 29 bits of
``samp_data``, 19 of ``scan_in``, and four of ``ring_in_data``) have none.
On those, the kit's cumulative ratio of 200 allows the receiver 36.1 to
290 um2 of metal on the pin's net, about 180 um to 1.45 mm of 0.2 um
wire. A longer wire needs a diode on the receiver's side, which its antenna
check will ask for from these areas.

Test interface
--------------

``test_mode`` is static: 1 in shift and capture, 0 in function and MBIST. It
bypasses the reset synchronizers and forces the test enable of every clock
gate. ``scan_en`` selects shift. Both, and ``rst_core_n`` while ``test_mode``
is 1, may change only while ``clk_core`` is held, at least two core periods
(17.02 ns) before its next rising edge, because they reach every flop of a
partition through up to 6.6 ns of tree at the slow corner.

There are 20 chains. No chain mixes clocks or ends on the first stage of a
synchronizer. The lengths come from the scan step's listing
(``results/scan_chains.tcl``) of each level, and the scan shift simulation
checks them through all 20 chains of the final netlists.

=====================  ======================  ==========  =======
Input                  Output                  Clock       Flops
=====================  ======================  ==========  =======
``scan_in[4p+k]``      ``scan_out[4p+k]``      clk_core    1,520
``scan_in[16]``        ``scan_out[16]``        clk_core    2,925
``scan_in[17]``        ``scan_out[17]``        clk_core    2,925
``scan_in[18]``        ``scan_out[18]``        clk_samp    274
``scan_in[19]``        ``scan_out[19]``        clk_ring    484
=====================  ======================  ==========  =======

Chains 0 to 15 are the partitions' own, four per partition p (k = 0 to 3).
The 20 chains hold 30,928 flops in all. A shift clocks one domain at a time
at 40 ns while the other clocks are held.

MBIST
~~~~~

Each level has a March C- engine for its memories, started and read through
the register ring with ordinary ring frames. A start is ``REFUSED`` unless
every slot of that level is IDLE with no start pending (the top: every slot
of the chip) and no other register or model access to that level is
pending. We run the levels in this order:

1. Read ``ACTIVE`` of each partition (ring addresses 0x0801, 0x1801, 0x2801,
   0x3801) and stop every slot that is not IDLE.
2. Write 1 to the top's ``MBIST`` register (0x4002).
3. Read 0x4002 until bit 1 (done) is 1. The run takes 5,124 core cycles,
   43.6 us at 117.5 MHz.
4. Bits 6:2 must read 0. A 1 names the failed memory: bit 2 the coefficient
   memory, bits 3 to 6 hist0 to hist3.
5. Write 1 to ``MBIST`` of each partition (0x0804, 0x1804, 0x2804, 0x3804);
   the four may run together.
6. Read each until bit 1 is 1, again 5,124 cycles. Bit 2 (state memory) and
   bit 3 (lag memory) must read 0.
7. Load every slot again, since every tested memory then holds zeros.

The constraints of mode ``mbist`` time these runs, with the BIST enables of
the memories held at 1. The bench runs MBIST on all 13 memories through the
ring, and sign-off repeats that run on the final netlist of each level.
Another run places a stuck bit in each memory in turn and expects exactly the
failed bit that names it.

Known limits
------------

- Both levels are signed off (run 025). The top's registers on port paths
  stand within 0.318 ns of the mean at the slow corner against 0.5 ns, and
  the flat timing of both levels meets hold by 0.016 ns at the fast corner.
- The power check credits the SRAMs with a fraction of their accesses, so
  its memory figures (3.835 mW at full load) are low. The figures above take
  the memories from their counted accesses (``make memory-power``).
- 62 of the block's 71 inputs have no diode (Antennas).
- The abstract obstructs the keep-out as well, and neither level has a pin
  or a channel for the monitor. Placing it needs a hole in the obstruction
  on Metal1 to Metal5 at the coordinates above and a route that we agree
  with the receiver.
- A stricter copy of the kit's antenna deck, in which a diode counts only
  from the layer where it is joined, marks 26 gates of the top at cumulative
  ratios of 200.0 to 211.8 against 200, on Metal3 to TopMetal2 (run 022).
  The kit's own deck passes and nothing was changed for it.
- The top is built, and timed by sign-off, against partition views written
  from the flow's own extraction. The hand-off partition views come from
  sign-off's extraction and read about 0.1 ns later at the slow corner
  (``cfg_ack``: 3.774 ns in the flow's view, 3.870 ns in the hand-off view).
  The flat timing of both levels reads the partition's own layout instead
  of either view.
- The Liberty views carry no derate or uncertainty. Sign-off applies 5%
  derates and 255 ps of setup and 50 ps of hold uncertainty, and a receiver
  that times the block from its views must add the same.
- The port delays of the hand-off constraints name a register of the
  netlist as their reference, so they read only with this netlist.
- Neither GDS holds metal density fill.
