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
east of centre. `runs/harar_part_place.png` shows a placed partition and
`runs/harar_part_route.png` the routed one (run 012, build p6), with the
memories along its north edge and the ports on its west end.

## Status

The design is **not signed off**, and the RTL is not yet frozen. The RTL of
both levels is complete at full size and passes its bench. The partition is
routed to GDS. Its latest whole sign-off run (build p7, commit 4c2fa08, run
012) passes 26 checks, among them setup, port skew, clock slew, fanout,
routing, antennas, equivalence, DRC, LVS, IR drop and power, and leaves one hold
endpoint at an input port, three data pins 3% over the slew limit and one
scan-in port without a buffer open. With the flow fixes for those (build p8,
commit fdf6af1) slack, clocks and DRC pass in every mode and corner and one
memory data input stays 4% over its slew limit; the other checks of p8 were
not run.
The top is placed and has a clock tree, but its first global route
overflowed (run 013), so it has no routed layout, GDS or sign-off run, and no
chip-level power, IR or flat timing figure is final. The table names the run
and build of each figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup / hold, every mode, slow and fast corners, extracted | not negative | pass (p8); +0.361 ns / -0.102 ns at one input port (p7) | run 012, builds p8, p7 |
| top setup after its clock tree | not negative | -2.878 ns at the reset bound, since changed; not routed | run 013 |
| partition registers on port paths | within 0.5 ns of the mean | pass (0.917 ns before the trim) | run 012, builds p1, p7 |
| clock-pin slew at typical | at most 150 ps | pass | run 012, build p7 |
| slot block start-to-start | at most 68 cycles | 68 | bench `test=workload` |
| all active slots of one block | at most 1,837 cycles | 1,644 | bench `test=workload` |
| partition shape and utilization | 2:1 at 52% | 1,884.0 x 941.2 um, 52.6% routed | run 012, build p7 |
| channels between partitions | at most 50 um | 40 um | run 007, floorplan check |
| flops behind clock gates | at least 90% | 99.75% in the partition, 98.50% over the chip with the placed top | run 010 |
| partial load power | at most 45% of full load | 40.6% in the partition (3.321 of 8.187 mW); chip not measured | run 012, build p7 |
| idle standard-cell power | at most 15% of full load | 13.7% in the partition; chip not measured | run 012, build p7 |
| no SRAM enabled for an idle slot | rule | 0 idle-slot enables in all eleven bench runs (RTL) | `make sram-enable` |
| static IR drop at 1.25 x full load | at most 2% per rail | partition 0.029% on VDD at full load; top not routed | run 012, build p7 |
| cells | about 85,000 | 32,117 per routed partition (24,194 without buffers) | run 012, build p1 |
| routing, DRC, LVS, whole sign-off | SIGNOFF PASS | partition (p7): 26 checks pass with DRC and LVS clean, open are one hold endpoint, three slew pins and one scan-in buffer; top: global route overflow 61 | runs 012, 013 |

Sign-off front end (`signoff run ... --only lock,design,bench,mutants,coverage`):
lock, design, bench and mutants pass at both levels in CI, and coverage
passed in the whole partition run of build p1. `signoff run --early` passes
at both levels on the placed databases. Every open check is listed in
`signoff/pending` with its figure, and the project's own checks there too.

The project's own checks pass where they have a layout to read: the scan
shift simulation through all chains of the placed design and of the routed
partition, the four-state reset simulation on the RTL and the routed
partition, the SRAM enable check on the RTL, and the flat timing on
development databases (run 011). Each rejects its bad inputs
(`doc/checks.rst`). The chip's power ratios, IR budget and flat timing wait
for a routed top.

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
| `make part-final`, `make top-final` | a routed level with GDS in `build/` |
| `make sram-enable`, `make flat-timing`, `make power-checks` | the SRAM enable check, the flat timing of both levels, and the power, gating and IR checks |
| `make signoff` | both levels rebuilt to GDS, both sign-off runs and every own check (hours, outside CI) |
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
