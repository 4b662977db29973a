# Harar-ROT

Harar-ROT is the tracking core of a spaceborne GNSS radio-occultation
receiver. It follows GPS L1 C/A and L2C from a rising and a setting antenna.
Four identical partitions (`harar_part`) each take one antenna-band stream and
time-share one correlator lane over 24 channel slots, handing each slot from
closed-loop tracking to a model-driven open loop without a carrier-phase step.
The top (`harar_rot`) holds the sample FIFO, the Doppler model engine, the
prompt history, the observation framer and the register ring. The design is
built in IHP SG13G2 for 117.5 MHz at the slow corner (1.08 V, 125 C): about
85,000 cells and 13 SRAMs at full size.

![Placed top level](runs/harar_rot_place.png)

The picture is the placed top (run 007): four partitions in R0, MY, MX and
R180 at the corners, the band between them with the five top memories (hist0,
coefficient memory and hist2 north, hist1 and hist3 south), and the keep-out
east of centre. `runs/harar_part_place.png` shows a placed partition.

## Status

The design is **not signed off**. The RTL of both levels is complete at full
size and passes its bench, and both levels are placed on the designed
floorplan within the placement timing target. A first pass took the
partition through clock tree, routing and GDS (run 008), and the sign-off
command's layout and timing groups on it leave setup, hold, port skew, slew
and fanout open (run 009). The top is not routed, and the power and IR
scripts, DRC, LVS and a whole `signoff run` have not been done yet. The
figures below come from commit 9a8a861 (runs 000 and 007, the sign-off
front end on that commit) unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, placed setup WNS (slow corner, scan, clock gates, 5% OCV, 255 ps) | no worse than -0.43 ns | partition +0.379 ns, top +0.044 ns | run 007 |
| hold | met after the clock tree | placed: not repaired (ideal clocks); routed partition: -0.041 ns slow, -0.067 ns fast | runs 007, 009 |
| slot block start-to-start | at most 68 cycles | 68 | bench `test=workload` |
| all active slots of one block | at most 1,837 cycles | 1,644 | bench `test=workload` |
| partition shape and utilization | 2:1 at 52% | 1,854.5 x 926.1 um, 52.1% planned, 58.0% on the first routed layout | runs 007, 009 |
| channels between partitions | at most 50 um | 40 um | run 007, floorplan check |
| flops behind clock gates | at least 90% | 98.5% over both levels (placed) | run 007 |
| cells | about 85,000 | 112,478 placed without ties and buffers (153,063 with them) | runs 000, 007 |
| idle and partial power | at most 15% and 45% of full load | not measured yet | |
| no SRAM enabled for an idle slot | rule | by design, not yet measured by script | |
| static IR drop at 1.25 x full load | at most 2% per rail | not measured yet | |
| routing, DRC, LVS, whole sign-off | SIGNOFF PASS | partition routed with 0 router violations, setup -0.285 ns at one endpoint; DRC, LVS and whole runs not made | runs 008, 009 |

Sign-off front end (`signoff run ... --only lock,design,bench,mutants,coverage`):
lock, design, bench, mutants and coverage pass at both levels (lines and
branches 98.9% and 97.3% in the partition, 99.1% and 97.5% at the top).
`signoff run --early` passes lock, sdc, constrained and exceptions in all
three modes at both levels on the placed databases. Every check that needs
the routed layout is listed in `signoff/pending`, with the reason.

The project's own checks pass: the scan shift simulation through all 20
chains of the placed design (partition chains of 1,520, 1,520, 1,521 and
1,519 flops; top chains of 2,921, 2,921, 274 and 484), and the four-state
reset simulation, in which all 66 control outputs are known after reset.
Each rejects its bad inputs (`doc/checks.rst`).

LAGS, the number of correlator lags, is 12: the first synthesis gave 25,360
partition cells at 16, and 12 is the allowed value nearest the plan's 18,000
(run 000). Both levels are larger than the plan's estimates, and run 000 gives
the causes.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy
and pytest, GNU make and `bc`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, sign-off front end of both levels, partition placed, early sign-off of both levels, floorplan check, four-state reset simulation, partition scan shift, and the checks' failing cases |
| `make model-test` | tests of the reference model |
| `make sim` | the top-level bench, every run |
| `make part-place`, `make top-place` | a placed level in `build/` |
| `make part-views` | the partition's abstract LEF and Liberty views |
| `make scan-shift`, `make reset-x` | the scan shift simulation of both levels and the four-state reset simulation |
| `make images` | the layout pictures in `runs/` |

`.ci/run` installs what the checks need and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | the self-checking top-level bench `harar_rot_tb` |
| `model/` | the bit-accurate reference model (Python) |
| `tests/` | model tests, the floorplan check and their cases |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | synthesis, scan, floorplan, grid and placement scripts |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, verification, flow, model and review notes |
| `runs/` | run table, run records and layout pictures |
