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

![Routed top level](runs/harar_rot_route.png)

The picture is the routed top: four partitions in R0, MY, MX and R180 at the
corners, the band between them with the five top memories (hist0, coefficient
memory and hist2 north, hist1 and hist3 south), and the keep-out east of
centre. `runs/harar_part_route.png` shows a routed partition, with the
memories along its north edge and the ports on its west end.

## Status

The design is **not signed off**. The last routed and signed-off build is run
022 (top, flow at commit 9fbba4f) with the partition of runs 019 and 021: both
levels give **SIGNOFF PASS** in every mode at the slow, typical and fast
corners, and every own check passes except the chip's idle standard-cell
power, 19.41% of full load against 15%. The figures in the table below come
from that build unless a row says otherwise.

Since then the top's RTL and the clock-tree steps changed for that miss
(run 023). Each partition's port registers at the top got a register-path and
a model-path clock gate, fixed in the middle of the band, and the buffers of
both levels' ungated trees are sized to their loads at the tree step. On the
placed databases of commit f993c5b the tree-step estimate puts idle standard
cells at 13.87% of full load, against 18.19% for the databases of run 022
(which routed to 19.41%). The top's RTL is frozen again at f993c5b (see the
specification, RTL freeze). The bench passes all eleven runs on it, the gate
proof shows both changed modules equal to their ungated selves, and mutants
catch 30 of 30 and 18 of 20 in the partition, 28 of 30 and 16 of 20 at the top
(`doc/verification.rst`).

The power runs averaged whole bench runs, so full load included the MBIST
and slot loading that fill the first half of the `workload` run. Since commit
529f0cd each power run is averaged from the bench's `power_from_ns`, where its
steady part begins. Over those windows run 022's databases give idle standard
cells at 10.68% of full load (6.595 of 61.783 mW) and partial load at 39.96%,
where whole runs gave 19.41% and 44.12%.

A clean `make signoff` of commit f993c5b, from an empty build folder, was
started after the trials of run 023 (run 024). Its partition passed 28 of 29
sign-off checks, failing only the record of its slack, which moved from
+0.055 to +0.375 ns and has been renewed. The top's tree step left a chain of
rebuffers that global routing could not repair, so the run was stopped, the
tree step fixed (commit d219d74), and `make signoff` called again in the same
build folder, where it went on from the top's placement. The top's global route
ended at setup -0.343 ns (estimate) and hold -0.021 ns, and its detailed
routing had started when this README was written, so no routed figure of the
changed top is given here. Until the run finishes,
`signoff/pending` keeps two rows:

- `power_budget`: the idle ratio, open until a routed build of the changed
  design is measured over the steady windows.
- `memory_power`: a fault of the power check (`tool:`), which credits each
  SRAM with the product of its enable duties and gives the 13 memories
  0.735 mW where their counted accesses give 8.42 mW on run 022's workload.
  `make memory-power` gives the memories' figure from the counts. It still
  counts whole runs; over the steady windows the 13 memories draw 15.05 mW at
  full load (counted from each run's window by hand). The standard-cell
  ratios do not include the memories, and the partial ratio above includes
  the power check's memory figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup / hold, every mode, slow and fast, extracted | not negative | +0.055 ns / +0.042 ns | run 019, SIGNOFF PASS |
| top setup / hold, every mode, slow and fast, extracted | not negative | +0.062 ns / +0.039 ns (fast) | run 022, SIGNOFF PASS |
| flat timing of both levels | not negative | setup +0.055 ns, hold +0.013 ns fast (across the partitions' edges) in every mode | run 022 |
| registers on port paths | within 0.5 ns of the mean | partition 0.305 ns; top 0.464 ns (func and mbist, slow) | runs 019, 022 |
| clock-pin slew at typical | at most 150 ps | partition 119 ps; top 112 ps | runs 019, 022 |
| slot block start-to-start | at most 68 cycles | 68 | bench `test=workload` |
| all active slots of one block | at most 1,837 cycles | 1,644 | bench `test=workload` |
| partition shape and utilization | 2:1 at 52% | 1,884.0 x 941.2 um, 52.6% routed | run 019 |
| channels between partitions | at most 50 um | 40 um | run 007, floorplan check |
| flops behind clock gates | at least 90% | 99.47% over the chip (99.75% in the partition, 98.42% in the top's own) | run 022, `make clock-gating` |
| partial load power | at most 45% of full load | whole runs: 44.12% (15.284 of 34.640 mW); steady parts: 39.96% (26.218 of 65.617 mW) | run 022 databases, `make power-budget` |
| idle standard-cell power | at most 15% of full load | whole runs: **19.41%** (6.581 of 33.906 mW); steady parts: 10.68% (6.595 of 61.783 mW); tree step of f993c5b, whole runs: 13.87% (run 023) | run 022 databases, `make power-budget`; run 023 |
| no SRAM enabled for an idle slot | rule | RTL: 0 idle-slot enables in eleven runs; final netlists: no memory enable in the idle workload | `make sram-enable`, `make sram-enable-final`, run 022 |
| static IR drop at 1.25 x full load | at most 2% per rail | 0.120% on VDD, 0.117% on VSS over both levels; top alone 0.072% at full load, partition alone 0.0253% (run 019) | run 022, `make ir-budget` |
| cells | about 85,000 | 32,310 placed per partition (run 019), 31,472 in the top, 112,930 over all levels (run 018; 25,090 and 21,138 synthesized) | runs 019, 018 |
| routing, DRC, LVS, whole sign-off | SIGNOFF PASS | partition SIGNOFF PASS (runs 019, 021); top SIGNOFF PASS, 30 checks (run 022) | runs 019, 021, 022 |

## Sign-off and own checks

Both levels were run whole by the installed `signoff` command in every mode
(`func`, `shift`, `mbist`) at the slow, typical and fast corners with
extracted parasitics, and both pass every check: the partition in runs 019
and 021, the top in run 022 (30 checks, LVS and DRC with the partitions and
memories as black boxes, the partition's inside from its own run).

The project's own checks ran on the final layouts of run 022: the scan shift
simulation through all 20 chains, the four-state reset simulation, the SRAM
enable check in the idle workload, the clock-gating share, the flat timing
and clock skew of both levels, the power ratios, and the IR budget with the
full-load IR maps in `runs/harar_rot_ir.png` and `runs/harar_part_ir.png`.
All pass except the idle power ratio. Each of them fails on the bad inputs
in `tests/cases/` (`doc/checks.rst`, `doc/verification.rst`).

`make signoff` rebuilds both levels from a clean build folder and runs all of
this. It builds the partition first (`PART_CORES`, 8 in run 024), then the
top (`TOP_CORES`, 10) while the partition's sign-off and power runs take
`CHECK_CORES` (4), and then the top's sign-off (`SIGNOFF_CORES`, 14). A
level's sign-off writes a stamp when it passes, so a second call after a stop
goes on from the last saved stage. In run 024 the partition took 52 minutes
to its views and its sign-off 42 minutes. The top took about 5.6 h to GDS at
7 threads in run 020 (3.6 h of it detailed routing) and its sign-off about
1 h, so the whole run needs about 6 to 7 hours, more than the 5 h aimed at. CI (`.ci/run`) runs the front
end of sign-off with coverage and mutants, the partition's placement, early
sign-off of both levels, the floorplan check, the four-state reset and scan
shift simulations and the checks' failing cases, in two lanes side by side.
The last CI run (commit ff59687, a fresh clone with no HOME) passed all 12
steps in 17 minutes at 5 threads, beside other runs.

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
| `make part-views` | the partition's abstract and Liberty views (slow, typical, fast) that the top's flow reads |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, abstract LEF with antenna areas, Liberty at three corners, netlists with and without supplies, SPEF at three corners, SDC per mode) and a manifest with SHA-256 sums (`doc/integration.rst`) |
| `make clock-gates` | every clock gate's enable against the specification's rules, through an idle epoch and one access to each partition (RTL) |
| `make power-table`, `make memory-power` | power per level and for the chip by kind, and the SRAMs' power from their counted accesses |
| `make scan-shift`, `make reset-x` | the scan shift simulation of both levels and the four-state reset simulation |
| `make part-final`, `make top-final` | a routed level with GDS in `build/` |
| `make sram-enable`, `make sram-enable-final`, `make flat-timing`, `make power-checks` | the SRAM enable check on the RTL and on the final netlists, the flat timing of both levels, and the power, gating and IR checks |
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
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing and ECO scripts |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, verification, flow, model and review notes |
| `runs/` | run table, run records and layout pictures |
