Physical flow
=============

Each level is built by OpenROAD-flow-scripts (ORFS) as the engine, driven by
make, with our own settings and hook scripts under ``flow/``. The partition
(``harar_part``) is built first. Its abstract LEF and Liberty views then stand
for the four copies at the top (``harar_rot``). Every stage saves its database
in ``build/LEVEL/results``, and our reports go to ``build/LEVEL/reports``.

Both levels go through clock tree, global and detailed routing, fill and
GDS, and each level through an ECO stage on its routed database. The
partition's hand-off views are written from its routed layout, one corner to a session, and the top is built
on them and merges the partition's GDS.

Usage
-----

==========================  ===================================================
Target                      Result
==========================  ===================================================
``make part-synth``         partition netlist with clock gates and scan flops
``make part-floorplan``     outline, ports, memories, rows and power grid
``make part-place``         placed partition with stitched chains
``make part-views``         ``harar_part.lef`` and one Liberty view per corner
``make part-cts``           partition clock tree with setup and hold repair
``make part-grt``           partition global route with antenna repair
``make part-route``         partition detailed route and fill
``make part-final``         ``6_final.odb`` and ``6_final.gds`` of the partition
``make part-check``         floorplan check on the placed partition
``make floorplan-check``    the check on the partition and on its bad inputs
``make top-synth``          top netlist, partitions read as their views
``make top-floorplan``      die, partitions, memories, keep-out, ports and grid
``make top-place``          placed top with stitched chains
``make top-check``          floorplan check on the placed top
``make top-cts``            top clock tree, balanced to the partition views
``make top-grt``            top global route with antenna and hold repair
``make top-route``          top detailed route and fill
``make top-final``          ``6_final.odb`` and GDS of the top
``make top-views``          the top's abstract LEF and one Liberty view per corner
``make handoff``            both levels' views, and a list of every hand-off file
``make part-clean``         removes ``build/harar_part``
``make top-clean``          removes ``build/harar_rot``
==========================  ===================================================

Each run uses eight threads (``NUM_CORES``). The top targets build the
partition views first if they are missing. ``make part-views`` uses the placed
partition that exists and does not place it again.

The files that sign-off and the floorplan check read are:

==============================  ==============================================
File                            Content
==============================  ==============================================
``results/1_2_yosys.v``         synthesized netlist, scan flops unstitched
``results/3_place.odb``         placed database with stitched chains
``results/scan_chains.tcl``     flops of each chain in shift order
``reports/outline.json``        areas behind the outline
``reports/cells_STAGE.txt``     cell counts at synthesis, floorplan, placement
``reports/timing_STAGE.txt``    setup and hold summary and the worst paths at
                                global placement, repair, legalization and
                                after the final repair
``reports/long_paths.txt``      setup paths over the target, by register bus
==============================  ==============================================

The floorplan check runs on a placed database::

    openroad -python -no_init tests/check_floorplan.py --plan flow/harar_part/plan.json \
        --outline build/harar_part/reports/outline.json build/harar_part/results/3_place.odb

``tests/run_floorplan_cases.sh`` runs it on the placed partition and on the
inputs in ``tests/cases/floorplan`` that it must reject.

Stages
------

=============  ======================================  ===========================================
Stage          Scripts                                 Work
=============  ======================================  ===========================================
synthesis      ``synth.tcl``                           clock gates, scan flops, ABC area script
floorplan      ``LEVEL/outline.tcl``                   scan netlist measured, outline set
pins           ``LEVEL/pins.tcl``                      ports placed by query
macros         ``LEVEL/macros.tcl``                    memories (and partitions), blockages
rows           ``harar_rot/tapcell.tcl``               rows trimmed to the band
power grid     ``LEVEL/pdn.tcl``                       straps, rings and memory grids
               ``harar_rot/taps.tcl``                  supply taps on the die edge
placement      ``global_place.tcl``                    chains stitched, design checks
               ``resize.tcl``                          timing after repair
               ``detail_place.tcl``                    setup repair, grid check, reports
clock tree     ``clock_tree.tcl``                      tree reshaped, setup and hold repair
               ``clock_roots.tcl`` (top)               top roots, memory clock taps
global route   ``global_route.tcl``                    antenna repair, setup and hold repair
               ``harar_rot/global_route_setup.tcl``    layer adjustments, setup repair only (top)
               ``harar_rot/route_hold.tcl``            hold repair again on the final global routes
detailed route ORFS ``detail_route``                   no antenna passes at the top
ECO            ``harar_part/slew_eco.tcl``             slew buffers at sign-off parasitics
               ``harar_rot/route_eco.tcl``             slew, setup and hold at sign-off parasitics
final          ``final_report.tcl``                    timing, tree and utilization reports
views          ORFS ``generate_abstract``              one corner per session
=============  ======================================  ===========================================

Synthesis reads the RTL with ``read_slang`` and flattens it. Yosys
``clockgate`` puts an ``sg13g2_slgcp_1`` on every register group that shares a
clock and an enable, and its test enable (``SCE``) goes to ``test_mode``, as in
the RTL's own ``clock_gate``. Every flop is then replaced by its scan twin
(``sg13g2_sdfrbpq_1`` family) with ``SCE`` on ``scan_en``. We do the
replacement in synthesis because replacing cells later in OpenROAD deletes
the pins that the crossing exceptions name, and the SDC written after that
step holds them empty. The kit's ``scan_replace`` also stops once the power
grid exists. Flop names follow their RTL registers (``splitnets`` and
``rename -wire``, suffix ``_reg``), and ABC runs the area script, which also maps
for delay and on this kit gives faster logic than the speed script.
ABC's buffers are removed at the floorplan.

The chains are stitched after global placement (``scan_stitch.tcl``). Each
flop's clock is traced back through gates and buffers to its port, and only
flops of one clock share a chain. A flop whose output feeds only the data
input of one other flop stays right in front of it, so synchronizer stages
shift in their own order and no chain ends on a first stage. The rest are
ordered along horizontal strips 50 um tall, west to east and back, and each
clock's order is cut into chains of equal length. The partition has four
chains on ``clk_core``. The top has two on ``clk_core`` (``scan_in[16]`` and
``[17]``), one on ``clk_samp`` (``[18]``) and one on ``clk_ring`` (``[19]``);
partition p's chains are ``scan_in[4p]`` to ``[4p+3]`` through the RTL's own
port connections.

Global placement is timing-driven. On one copy of the partition's RTL it
took the placed worst slack from -2.74 ns to +0.31 ns, because the plain
placer left long unbuffered wires on the critical paths. After detailed
placement the flow repairs setup once (``repair_timing``) and legalizes
again, which is the step that ORFS otherwise leaves to an optional stage;
hold waits for the clock tree.

At global placement the flow stops on an unconstrained endpoint, a
constraint that matched nothing when the SDC was read, a memory or partition
that is not fixed, off grid, outside the die or overlapping another, and an
unconnected supply pin (``check_design.tcl``). After detailed placement it
checks both supply grids with ``check_power_grid``.

Constraints
-----------

``constraints/LEVEL.MODE.sdc`` holds one file per mode, each standing alone:

======  ==============================================  ==========================
Mode    Clocks                                          Case analysis
======  ==============================================  ==========================
func    ``clk_core`` 8.51 ns, ``clk_samp`` 244.37 ns,   ``test_mode`` 0, ``scan_en`` 0
        ``clk_ring`` 40 ns
shift   every clock port 40 ns                          ``test_mode`` 1, ``scan_en`` 1
mbist   as func                                         as func, SRAM ``A_BIST_EN`` 1
======  ==============================================  ==========================

Every mode has 255 ps setup and 50 ps hold uncertainty and 5% early and late
derates on cells and nets. Port delays count from the mean clock arrival
(``at_mean_arrival``), every input is driven by ``sg13g2_buf_4`` and every
output carries 10 fF (30 fF on ``obs_``).

The flow reads ``flow/LEVEL/flow.sdc``, which is the functional file with
``scan_en`` left free, so that placement and the later hold repair also see
the shift paths. The enable's own paths get four core cycles there, and its
paths into the sample and ring domains are bounded like an asynchronous input.

The kit's memory Liberty gives read data a capacitance limit of 6.4e-14 pF.
That is 64 fF written in farads, since the tables end at 0.064 pF, and the
resizer stops on it (RSZ-0169). The flow reads copies of the views with 0.064
pF (``build/memory_views``), and the SDC sets 0.064 pF on the memory outputs
so that sign-off can hold them to that limit instead.

Partition ports
~~~~~~~~~~~~~~~

Every partition data port is registered on the partition side, and every top
output to a partition comes from a top register. A boundary path therefore
runs from one register to another in the same clock, with 8.51 - 0.255 =
8.255 ns between them. We give the top 5.0 ns and the partition 3.255 ns:

- Partition side: port to flop. In the placed partition the data inputs
  reach their flops within 0.8 ns and the outputs leave 1.2 ns after the
  clock. The exception is ``rst_core_n``, which is not registered inside and
  fans out to every flop: its tree takes 2.4 ns and is the partition's worst
  path at placement, with 0.53 ns to spare.
- Top side: clock to output of a top register (about 0.5 ns at the slow
  corner) and up to 1.9 mm of buffered wire from the band to a partition port
  at the end of its corridor.

The partition's SDC sets input and output delays of 5.0 ns (``-min`` 0) in
func and mbist, and 16 ns in shift, as at the chip's scan ports. These are
the partition's own budgets, since its locked limits give none.

Crossings
~~~~~~~~~

All crossings are at the top. Each keeps a bound by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, on leaf pins found by
query:

- first synchronizer stages (``*.stage[0]_reg/D``): Gray FIFO pointers, the
  FIFO's writer-reset flag, the bridge's request and acknowledge levels, one
  core period
- FIFO entries (``u_sample_fifo.entry*_reg``): held data read after the
  synchronized pointer, one core period
- bridge request words and answer words: held while their level is high, one
  core period and one ring period
- ``rst_core_n`` into the sample and ring registers: asynchronous assertion,
  one ring period, counted from the port (its input delay stands on the core
  tree's mean arrival, which alone takes most of a core period at the top)

In shift mode every bound is 40 ns.

Partition outline
-----------------

The core holds the scan netlist, an allowance for the clock tree and repair,
and the two memories at 52% utilization::

    core area = (cell area x 1.20 + memory area) / 0.52

The allowance was 15% until the first routed partition grew by 33% (run 009,
58% routed). Smaller tree buffers and shared tie cells brought the growth
down, and at 20% the routed partition lands at 52.7% (run 012, build p6).
The outline is a 2:1 rectangle around that core, with a margin of 10.08 um
(21 sites) at the ends and 7.56 um (two rows) at the long edges. Its width
plus one channel (40 um) is then rounded to a whole number of strap pitches,
and its height to whole rows. Build p7 gave an outline of 1,884.00 x
941.22 um and a core of 1,863.84 x 926.10 um, and the outline was frozen there
with the RTL. Since then ``outline.tcl`` takes the width and height from the
plan file (``die_width``, ``die_height``) and only checks that the row and
strap grids still give them, so a netlist change cannot move the outline. The
floorplan check still measures the planned utilization against it, which
tells when a netlist no longer fits the frozen outline. The top's outline
follows from the partition's, and its script stops when the result is not the
frozen 3,888.96 x 2,627.10 um. Rows stop 4 um short of the memories, because a row
that ended 2.18 um under the state memory left the PWell between the two
NWells narrower than the kit's 1.8 um (NW.b1).

The outline is wider than 1,630 um, so both memories sit along the outer
(north) edge, pins facing south, 20 um apart and pushed to the end away from
the ports. A narrower outline would move the state memory to the inner edge
at that end, in MX. A 2 um halo keeps cells off the memories, a soft blockage
20 um deep in front of their pins leaves the mouth to buffers, and the gap
between them takes no cells.

The 263 ports sit on the inner (south) edge within 260 um of the outer (west)
end, 0.96 um apart on alternate layers (Metal2 and Metal4), grouped by
interface with ``clk_core`` in the middle.

Power grid
----------

The partition's grid has Metal1 rails, TopMetal1 straps 4 um wide and Metal5
straps over the memories. The TopMetal1 straps are the supply pins. The
memories' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4, so 2 um Metal5 straps at a 15 um pitch cross them and join the
TopMetal1 straps above.

The strap pitch is the platform's 75.6 um, adjusted so that the partition
width plus the 40 um channel is a whole number of pitches (25 for the
frozen width of 1,884.00 um, 76.96 um).
The first strap is centred at (pitch - channel) / 2 from the partition's
edge. The pattern then maps onto itself under mirroring, so the straps of
all four copies fall on one grid across the die, and the top's TopMetal2
straps lie on them at the same pitch.

Inside the partition the drop is small whatever the pitch. The supply enters
along the whole TopMetal1 straps, and a Metal1 rail carries at most 0.1 uA
per um at an assumed 25 mA/mm2. Fed from both ends over half a pitch, it
drops 0.1 uA/um x 0.31 ohm/um x (38 um)^2 / 2, about 0.02 mV, against the
partition's 7.2 mV (0.6%). The pitch is therefore set at the top.

The top's TopMetal2 straps are 10 um wide and run north to south over the
whole die, against the layer's preferred direction, and a TopMetal1 ring 10 um
wide runs in the die margin. Supply enters at five TopMetal2 straps per rail on each of the
north and south edges, spread evenly, where ``taps.tcl`` puts the supply
pins. Rails in the band reach TopMetal2 through stacked vias of four cuts,
1.4 um wide on Metal2 to Metal4, so that most of each strap's width stays open
to Metal2 and Metal4 wires. Stacks the strap's full width closed about 20
tracks per layer at every rail, and detailed routing stalled beside them at
the keep-out's corners (run 027). The band has no
TopMetal1 straps of its own, because a TopMetal1 strap along the rails cuts
the vias of the rails under it. With 200 mA per rail and 50 straps, a strap
fed from both ends drops about 1.8 mV and the ring between taps about 4 mV,
together about 0.5% against the top's 1.0%. These are estimates, to be
replaced by the sign-off figure.

Top floorplan
-------------

The die is built from the partition outline::

    width  = 2 x partition width + 40 um channel + 2 x 40.32 um margin
    height = 2 x partition height + 661.5 um band + 2 x 41.58 um margin

The margins are whole sites and rows and hold the ring. The band is 175 rows:
a north and a south row of 191.34 um memories with 2 um halos, and a middle
row of 274.8 um that holds the 150 um keep-out with a bus channel of about
62 um on each side of it, including the memories' 20 um mouths.

- P0 (``u_part0``) is in the north-west in R0, P2 north-east in MY, P1
  south-west in MX and P3 south-east in R180. Each has its memories on the die
  edge and its ports at its end of the band.
- The north row holds hist0, the coefficient memory and hist2 in R0, pins
  facing south; the south row holds hist1 and hist3 in MX, pins facing north.
  hist0 and hist1 start 320 um in from the west end of the band, hist2 and
  hist3 end 320 um short of the east end, and the coefficient memory sits in
  the middle, which leaves at least 150 um between memories. With 280 um the
  global route of the build with the top's unit clock gates kept an overflow
  of 5 to 9 at the east corners of hist2 and hist3 (run 019).
- The keep-out is 150 um square, 400 um east of centre in the middle row. It
  has a placement blockage (with a 4 um halo, since the rails along its edges
  are cut) and routing blockages on Metal1 to Metal5.
- ``samp_`` ports, ``clk_samp`` and ``rst_samp_n`` sit on the west edge and
  ``obs_`` ports on the east edge, both centred on the band. The ring ports,
  ``clk_ring`` and ``rst_ring_n`` enter through the channel between P0 and P2,
  and the epoch tick, core clock, reset and test ports through the channel
  between P1 and P3.
- Rows exist only in the band, 4 um clear of every macro. The channels carry
  wires only.

Clock tree
----------

The tree builder gets ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaf clusters of
8 and a buffer distance of 400 um. Left alone it pads every branch to the
deepest one, gates included, and leaves drivers of 16 to 32 sinks above the
leaves. ``clock_tree.tcl`` reshapes the tree before any repair:

- A delay chain that feeds one clock gate alone moves behind the gate, so it
  toggles only while the gate is open (``clock_padding.tcl``).
- A clock gate with one or two registers and no buffer moves onto them, since
  its output is weak.
- At the top, a clock driver whose registers and gates spread over more than
  400 um (width plus height) is cloned once for each group of them, found by
  cutting at the widest gap (``CLOCK_SPREAD``). In run 018 one framer leaf
  spanned 970 um and had 342 ps of clock slew at the typical corner.
- A clock driver with more than 8 sinks is cloned, with its gate where a
  buffer sits alone behind one, and each clone drives one group of sinks by
  location (``clock_fanout.tcl``). No branch gains a level. Splitting with
  buffers instead put registers 0.9 ns after the mean.
- The top's eight port gates (each partition's register path and model
  path) are fixed in the middle of the band below the coefficient memory
  before placement (``port_gates.tcl``, after the grid). Placed by the placer,
  the model-path gates went to the ports at both ends, and the ungated tree
  followed them there. In the middle only their gated nets reach the ends,
  and the placer keeps their enable logic beside them. The clock pin of such
  a gate comes early by the delay of its gated net (2.6 ns at the slow
  corner), which its enable must allow for (run 023).
- At the top, every buffer of the ungated core tree (from the port to the
  first clock gate of each branch) that drives under 25 fF at the slow corner
  becomes ``sg13g2_buf_2``, and under 60 fF ``sg13g2_buf_4``
  (``clock_sizing.tcl``, ``CLOCK_SIZED_PORTS``). This tree runs in idle, and
  in run 022 its 169 buffers were all ``sg13g2_buf_8`` and drew 1.38 mW inside
  the cells. It comes before the trim, which then balances the slower
  branches. Branches behind a gate keep their size, since they run only with
  their unit and a trial that resized them in the partition moved its mean
  latency from 3.2 to 4.1 ns.
- A delay chain whose registers arrive on average more than 0.15 ns after the
  mean of all registers at the slow corner loses enough buffers to come back
  to it (``clock_trim.tcl``). This keeps the registers on port paths, which
  include every flop that the reset port reaches, within 0.5 ns of the mean.
- After the trim, every delay chain with at least 0.62 ns ahead of its last
  buffer gives its head buffers up for ``sg13g2_dlygate4sd3_1`` cells of about
  the same delay, placed together at the first buffer kept. A buffer adds
  about 0.1 ns at the slow corner and a delay cell about 0.6 ns, and both
  scale by 2.3 from the slow to the fast corner, so the balance holds at every
  corner. The trim must come first, since it walks chains of buffers only.
- At the top, each memory's buffer is then fed again from the ungated tree
  net nearby (buffers and delay cells, up to 600 um away while the nearest
  miss by more than 0.25 ns) whose final arrival comes closest to 1.15 ns
  before the mean (``memory_taps.tcl``, ``CLOCK_FINAL_TREE_TCL``). The taps
  chosen before the shared steps had left hist0 1.28 ns after its target in
  the build at 78d7be1 (call 029), and its read data 0.595 ns short after the
  tree step. Where only the trunk runs nearby (hist2 and hist3 in that
  build), the memory keeps an earlier tap, which the paths into it allow.

The constraints are then read again, so that the port budgets stand on the
built tree, and setup and hold are repaired with margins of 0.35 ns and
0.1 ns. The memory clock pins get 0.25 ns of hold uncertainty in the flow
alone, because their data inputs lost 0.17 ns of hold between global route
and sign-off. The flow's report gives the spread of the registers, the
memories, the port registers and the reset registers against the mean at
every stage (``clock_report.tcl``); on build p7 the reset registers lie from
-0.34 to +0.33 ns of the mean at the slow corner after global route.

Routing and ECO stages
----------------------

Global routing repairs antennas with a ratio margin of 30 and then setup and
hold on the global routes. At the top, global routing repairs setup only, on
the worst path of each endpoint, without the flow's total-slack phase
(``global_route_setup.tcl``; 535 s in run 026, ending at -0.292 ns with 46
endpoints left). Run 026's hold repair in the global-route session took
2,466 s: it reached its last figures by iteration 80 and then cycled on one
scan input, and neither ``-max_iterations`` nor ``-max_passes`` bounds it.
The same repair from the same database took 32 s in a fresh session, so hold
is left to the fresh session of the detailed-route stage. That top flow has
not yet run in a whole build. At the top, the diodes and reroutes of antenna
repair move the late clock branches, so hold is repaired on the saved global
routes at the start of detailed routing (``route_hold.tcl``). That repair
cannot run in the global-route session itself, where the resizer stopped on
an inconsistent parasitics state after antenna repair (EST-0104).

At the top, detailed routing runs once, without its antenna passes
(``SKIP_ANTENNA_REPAIR_POST_DRT``). In run 028 each of its four antenna passes
ran the router's whole iteration schedule again, and they took 2 h 25 min of
the stage's 4 h. The ECO stage's first round inserts the diodes before its own
edits, so their nets lose their wires and are routed again with the round's
changed nets.

Diodes at hard blocks
~~~~~~~~~~~~~~~~~~~~~

The router's antenna check reads the memories and the partition as abstracts.
It sees neither the wire inside them nor where a partition's own driver joins
a net, and a driver protects a gate only from the layer that joins the two.
So every input pin of a memory or partition, and every top gate that a
partition output drives, gets an ``sg13g2_antennanp`` beside it unless a diode
or a standard-cell driver on its net already stands within 10 um of the pin
(``flow/diodes.tcl``). A memory's outputs need none, because their drivers
join on the pin's own Metal2. The diodes are placed before global routing
(``input_diodes.tcl`` in the partition, ``partition_diodes.tcl`` at the top)
and placed again wherever a later repair can put new cells on those nets:
after the global-route repairs (``global_route.tcl``), after the top's hold
repair (``route_hold.tcl``), in every round of the top's ECO stage and in the
partition's slew ECO. After each legalization, a new diode that stands more
than 20 um from every pin on its net is taken out again: there was no room
beside its pin, and it would protect none of the gates it was placed for,
while each later call would add one more for the same pin. The first round of
the top's ECO stage also takes out every such diode of its routed input and
routes those nets again. A pin with no room beside it keeps no diode; the
strict antenna check of ``doc/checks.rst`` measures the result on the top's
GDS.

The flow's own timing uses the platform's extraction, while sign-off extracts
with the kit's via resistances and scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The partition therefore has an ECO stage on
the routed database (``slew_eco.tcl``, run as ``POST_DENSITY_FILL_TCL``,
which writes ``6_1_fill.odb``). It extracts the same way and buffers every
pin within 15% of its slew limit. A memory data input had been 4% over its
limit at sign-off after the flow repaired slew to 90% of the limit on its own
estimate (run 017).

Extraction reorders the routed wires, and the detailed router then misreads a
wire that turns at an extension (DRT-1010), so the stage copies the wires
before extraction and puts them back after it. Every net of a new or moved
cell loses its wire and is routed again. The clock nets' non-default rules
are taken off for the ECO route and put back after it, because the router
read back its own routed clock wires as spacing violations against those
rules.

The top's ECO stage (``route_eco.tcl``, also ``POST_DENSITY_FILL_TCL``) works
on the same extraction at both corners and repairs in rounds of routing, six
at most. It stops after the first round that ends without a setup or hold
miss. Each round runs in an OpenROAD session of its own, which the stage's
session starts on the database that the round before wrote. In scratch runs
of the stage on the routed top of the call at 07e737d (run 032), one session
shared by all rounds read the mean clock arrival at 2.788 ns and hold at
-1.361 ns at the slow corner after a round that had fed registers from higher
up the tree, where a new session on the database of that round read 5.241 ns;
the next round then inserted 3,388 hold cells. Rerouting a round's changed nets moved setup by up to 0.03 ns against
the round's estimate, and on the clean build of d219d74 (run 024) three rounds
ended at -0.001 ns on a 64-bit rate sum into the model engine:

- Register clock pins over 0.15 ns of slew at the slow corner get an
  ``sg13g2_buf_8`` beside each group of them within 150 um. Sign-off's limit
  is 150 ps at the typical corner, which reads about 0.83 of slow, and on the
  first routed top leaf buffers of gated branches stood up to 1,450 um from
  their registers (run 020).
- A register on a port path clocked more than 0.4 ns before the mean at the
  slow corner gets a delay cell at its clock pin, since sign-off allows 0.5
  ns. The tree clocked the reset synchronizer and the reset copies up to
  0.837 ns early (run 021). One clocked more than 0.4 ns after the mean gets
  an ``sg13g2_buf_4`` of its own beside it, fed from higher up the same
  branch one buffer level at a time, until the estimate puts it within 0.2
  ns after the mean and never earlier than 0.3 ns before it. It joins no net
  that a clock gate drives, since the round times the joined net on its
  extraction from before the join: the new branch's wire, which the gate's weak
  output must drive besides the branch that it serves, shows only after the
  reroute. The stage finds
  the port registers as sign-off does: every flop at the end of a timed path
  from a data input, and every flop in the fan-in of an output, through
  logic, with ``test_mode`` and ``scan_en`` held at 0 (360 flops over the
  three clocks at the top in run 028's final database, clock gates,
  partitions and memories left out). The scan outputs count too: each is
  driven from the last register of its chain through buffers only, so that
  register is on a timed output path in every mode. Until 5e9e4c6 the stage
  left them out, and in run 028 sign-off found the end of chain 17
  (``cfg_addr[24]_reg``) 0.779 ns before the mean, where the stage had not
  looked. In a scratch run of the stage on run 028's routed top, the delay
  cell (0.558 ns) left the second round 0.134 ns short of setup at the slow
  corner and the third round recovered it (+0.061 ns); sign-off's clock
  checks on that result passed the port skew and failed clock-pin slew by
  0.54 ps on one register, which the stage does not yet prevent.
  Until run 024 it followed only buffers and inverters from each port and
  missed ``u_framer.word_sent_reg``, which a slew buffer of this stage, fed
  by a leaf buffer 900 um away, left 0.503 ns after the mean. In run 025
  round 2 fed that register from ``clknet_2_1_0_u_framer.framer_clk_regs``,
  one level above the leaf: 5.836 to 5.342 ns against the mean 5.335 ns on
  the round's estimate.
- The flow's constraints count port delays from the register that was
  nearest the mean arrival when they were written, before this stage moved
  the tree. On run 021 that register arrived 0.063 ns after the final mean
  at the fast corner and 0.316 ns after it at the slow corner, so the stage
  saw removal from ``rst_core_n`` 0.063 ns better than sign-off did in shift
  mode. Each round therefore adds the same port delays counted from the
  register now nearest the mean, and keeps the old ones, so that both are
  timed.
- A driver within 10% of its capacitance or slew limit gets an
  ``sg13g2_buf_8`` beside it for its whole net, and so does the driver of a
  load over its slew limit more than 300 um away, because the wire sets the
  slew there. A nearer load over its slew limit gets an ``sg13g2_buf_4``
  beside it. On the clean build of d219d74 a partition output
  (``u_part3/cfg_rdata[29]``) drove 1,230 um into the band, and a buffer
  beside the load in each of three rounds still left 2.711 ns at that load
  against its 2.507 ns limit (run 024). Other clock nets are left alone, since a
  buffer there moves every register behind it.
- A clock driver over 98% of its capacitance limit is the exception: it gets
  an ``sg13g2_buf_2`` beside it for its whole net. In run 032 the clock gate
  ``clock_clone_33_gate`` (an ``sg13g2_slgcp_1``, limit 0.3 pF) drove 1,190 um
  of wire to its one buffer and sign-off read 312.7 fF at its output; an
  ``sg13g2_buf_8`` there took that run's last round from setup +0.067 ns and
  hold +0.058 ns to -0.860 ns and -0.554 ns (slow), an ``sg13g2_buf_2`` to
  -0.613 ns and -0.307 ns, which the later rounds repair. In the call at
  873d379 (run 033) the buffer went in in round 1 and sign-off's electrical
  check passed.
- In the first round only, a chain of padding elements (``delaybuf_*``,
  ``delaycell_*``) whose registers arrive on average more than 0.3 ns after
  the mean at the slow corner loses its largest elements down to about
  0.15 ns (``padding_eco.tcl``), chains planned from the largest register
  count down. The tree step sized that padding on placement wires; in run
  030 the framer's register branch arrived 1.15 ns after the mean on
  sign-off's extraction. The last element of a chain, which drives the
  branch, is kept: a version that took it left an ``sg13g2_buf_2`` driving
  the branch of the ``sg13g2_buf_8`` after it, and that branch came out
  0.52 ns later instead of 0.19 ns earlier (run 032).
- In shift mode ``test_mode`` takes ``rst_core_n`` to every register with a
  driven reset, and sign-off holds those registers to 1.2 ns of the mean; the
  stage gives them the port registers' clock mends outside 0.9 ns.
- A register off the port paths that misses setup at its data pin gets a
  delay cell at its clock pin where the paths that it launches have room for
  0.22 ns and its clock may move up to 0.4 ns after the mean. A logic gate on
  a failing path whose output slews over 0.5 ns gets an ``sg13g2_buf_8``
  beside it. In run 032 resizing alone left 24 endpoints short after two
  rounds (-0.547 ns), mostly ``mdl_code_rate`` registers behind an adder
  whose last gate, an ``sg13g2_and2_2``, drove a long wire (0.915 ns).
- Setup is then repaired by resizing and pin swaps.
- Every endpoint short of 0.05 ns of hold gets a delay cell at its own pin,
  the smallest of ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that clears the margin
  at both corners without taking setup below 0.05 ns. A partition input needs
  0.10 ns, because flat timing read two of them 0.046 ns worse than the
  partition's view did (run 020). An output needs 0.20 ns and gets its delay
  cell ahead of the buffer that drives the port. The flat timing of both
  levels counts the port budgets from the register nearest the mean over
  both levels, which arrived 0.149 ns after the top's own mean at the fast
  corner in run 024, and there ``obs_data[8]``, met by 0.145 ns at the top,
  missed hold by 0.004 ns.
- A buffer or delay cell whose output drives nothing comes out with its
  output net, and the net at its input is routed again. A register fed from
  higher up the tree leaves the buffer that clocked it alone without loads, and
  so can a padding trim: in the call at 873d379 (run 033) three such buffers
  stayed in the final top, and the flat timing of both levels failed them as
  drivers that the extraction does not hold.
- Every cell that the round did not touch is locked during legalization, so
  no clock buffer or register moves and the tree keeps its extracted delays.

The new cells' nets are judged with their pin loads only, which is why the
cells stand at the pins that they serve. A round ends with routing, antenna
repair and a new extraction. The stage ends after a round that leaves setup
and hold met at both corners, no register clock pin over 0.15 ns of slew at
the slow corner and no antenna violation, or after six rounds. A scratch
run of the stage on run 028's routed top had ended on timing alone and left
one clock pin at 150.54 ps at the typical corner. On run 018's routed top the stage took the slow
corner from setup -1.468 ns and hold -0.359 ns (the flow's constraints, which
also time the test mode's paths) to +0.174 ns and -0.025 ns in one round and
-0.006 ns in two, with no slew or capacitance pin over its limit (run 020,
with a hold margin of 0.03 ns at the time). On the top of run 020 it gave
setup +0.062 ns and hold +0.035 ns, which sign-off's own run matched.

``adjust_rc`` takes the total scale factor and the extractor keeps it for the
next extraction, so ``extract_signoff`` sets it back to 1 after writing the
corners' SPEF files. Before that fix the fast SPEF came out scaled by 0.786,
and a second extraction in one session about 25% high. Earlier trials that
repaired with ``repair_timing`` (runs 018 and 019) read their results from
such a second extraction, so how much worse they really came out is not
known. Their buffers on long nets were judged on estimates, and
``estimate_parasitics`` replaces the extraction of every net, which is why
this stage uses neither.

Open items
----------

- The flow's final report uses the platform's extraction, so its slack
  differs from sign-off's, and it also times the test mode's paths into the
  clock gates, which sign-off holds constant.
- The partition's idle power was set by the delay chains on the ungated core
  clock (run 012). With delay cells in the padding it fell from 1.126 to
  0.595 mW (run 019).
- The top's idle power is set by its ungated register tree, 3.06 of 4.20 mW
  (run 022). With no slot active the tree still reaches 49 clock gates of
  always-on register groups and 72 always-on registers and memory clock
  pins, at both ends and in the middle of the band, in 169 buffers, nearly
  all ``sg13g2_buf_8`` (1.38 mW in the cells, 1.68 mW in their nets). Of
  the sinks at the east end (15) none needs the clock in idle: they are the
  register path's ``cfg_``, ``mdl_`` and answer groups and register-bus
  flops. The sample FIFO keeps the west end clocked. At the tree step, delay
  cells for shorter padding chains took the tree's power down by under 3%,
  and its buffers resized to their loads by 18% (run 022). A gate for the
  register path at each end, open while a register or model access is in
  flight, and the resized buffers would leave a shorter and lighter
  always-on tree. That needs an RTL change and a new top build.
