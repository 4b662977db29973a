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

The picture is the routed top of run 025: four partitions in R0, MY, MX and
R180 at the corners, the band between them with the five top memories (hist0,
coefficient memory and hist2 north, hist1 and hist3 south), and the keep-out
east of centre. `runs/harar_part_route.png` shows a routed partition, with the
memories along its north edge and the ports on its west end.

## Status

The RTL at HEAD is not signed off. Release 1.1 (run 025, commits 0280177
and 5ae3cd3) was signed off at both levels, but since then five port defects
have been mended in the RTL (ring framing after a ring reset, a stopped slot's
lane words, records 68 cycles apart, `DISC_SHIFT` once per close, the gap flag
kept over a start; commits 4d52734, 801312c, 66fb9b6, 91f1774, abf0222), so
both levels must be laid out and signed off again. The bench has a test for
each defect and a memory fault-injection phase in `mbist`, and both pass on
the RTL and, within sign-off, on the final netlists of run 030.

Three calls of `make signoff` from an empty folder ran on the mended RTL in
this machine's faster builds (runs 029 and 030). None passed:

| Call | Commit | Partition | Top | What followed |
|---|---|---|---|---|
| run 029 | 78d7be1 | FAIL: hold -0.004 ns (fast), record (power +4%) | stopped in the ECO stage at -0.458 ns setup: hist0 clocked 1.28 ns late | memory taps on the final tree (17fafc0), hold in the partition's ECO stage (c901444), power record renewed (dbd5624) |
| run 030 | dbd5624 | as run 029 up to views | global placement diverged | virtual timing-driven placement (0d150b7) |
| run 030 | 0d150b7 | FAIL: antenna (2 nets after the ECO reroute), 29 passed | FAIL: slack -0.093 ns, clocks (shift-mode port skew 1.348 ns, at most 1.2), lvs (1 short); see `runs/030-mended-rtl-calls.rst` | partition antennas repaired in its ECO stage (c051291) |
| run 031 | 07e737d | FAIL only on the stale pending row (nothing under `harar_part:antenna`), 29 passed, record too | detailed route 29 min, 0 violations; stopped by hand in the ECO stage, whose trims after round 1 crash the router | row removed (1571205); trims in round 1 only (fc5a966); see `runs/031-top-misses-traced.rst` |

Run 031 (no call) traced the top's three misses on run 030's final databases
(`runs/031-top-misses-traced.rst`): a framer branch 1.15 ns late on sign-off's
extraction behind padding sized on placement wires (setup and shift-mode port
skew), the shift-mode reset registers left out of the ECO stage's clock mends,
and sign-off's extraction joining two Via1 cuts at the kit's minimum spacing
(the short). The flow trims late padding in the ECO stage, mends the
shift-mode registers and routes the top with those cuts 0.23 um apart
(fdd7a4f, fc5a966).

Run 032 (scratch runs, no call; `runs/032-eco-convergence.rst`) made the
top's ECO stage converge on the routed top of the call at 07e737d: each round
now runs in an OpenROAD session of its own (one shared session had read the
mean clock arrival 2.4 ns early after a round of clock feeds), the trim keeps
each chain's last element, and registers and gates on failing setup paths get
a clock-pin delay cell or a driver buffer (22ee9dc). Round 5 ended at setup
+0.067 ns and hold +0.058 ns (slow); signoff 1.6d on that result, finished to
GDS, passed slack, clocks (shift-mode port skew 0.878 ns), LVS at the top
(0 shorts) and antenna, and failed electrical on one clock gate output
(312.7 fF against 300 fF), which the stage now buffers (873d379). The top's
record (`runs/signoff.csv`) holds that scratch layout's figures, and the
pending rows for the top's slack, clocks and LVS are removed. A call of
`make signoff` from an empty folder at 873d379 was started; its result is
not in this README yet.

Each open miss stands in `signoff/pending` with its figure. The top's
detailed routing no longer runs antenna passes (the ECO stage repairs the
router's antennas), and in run 030 it took 50 minutes in one pass, 22 of them
on one worker at the keep-out's north-west corner. The figures below are
release 1.1's, at the RTL before the mends; they are not yet repeated on the
mended RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup / hold, partition, every mode, slow and fast, extracted | not negative | +0.375 ns / +0.028 ns (fast) | run 025, SIGNOFF PASS |
| setup / hold, top, every mode, slow and fast, extracted | not negative | +0.010 ns (slow) / +0.016 ns (fast) | run 025, SIGNOFF PASS |
| flat timing of both levels | not negative | setup +0.010 ns (slow), hold +0.016 ns (fast) in every mode, with the port budgets counted from the register nearest the mean over both levels | run 025, `make flat-timing` |
| registers on port paths | within 0.5 ns of the mean | partition 0.371 ns; top 0.318 ns (func and mbist, slow) | run 025 |
| clock-pin slew at typical | at most 150 ps | partition 113 ps; top 105 ps | run 025 |
| slot block start-to-start | at most 68 cycles | 68 | bench `test=workload` |
| all active slots of one block | at most 1,837 cycles | 1,644 | bench `test=workload` |
| partition shape and utilization | 2:1 at 52% | 1,884.0 x 941.2 um, 52.6% routed | run 025 |
| channels between partitions | at most 50 um | 40 um | floorplan check |
| flops behind clock gates | at least 90% | 99.48% over the chip (99.75% in the partition, 98.49% in the top's own) | run 025, `make clock-gating` |
| idle standard-cell power | at most 15% of full load | 7.90% (4.746 of 60.059 mW) | run 025, `make power-budget` |
| partial load power | at most 45% of full load | 38.20% (24.404 of 63.893 mW, SRAMs as the power check counts them); 38.81% with the SRAMs from their counted accesses (29.146 of 75.107 mW) | run 025, `make power-budget`, `make memory-power` |
| no SRAM enabled for an idle slot | rule | RTL: no idle-slot enable in twelve bench runs; final netlists: no memory enable in the idle workload | run 025, `make sram-enable`, `make sram-enable-final` |
| static IR drop at 1.25 x full load | at most 2% per rail | 0.171% on VDD, 0.155% on VSS over both levels (top alone 0.107% / 0.093% at full load, partition alone 0.030% / 0.031%) | run 025, `make ir-budget` |
| scan shift through every chain | all 20 chains | 20 chains, final netlists | run 025, `make scan-shift-final` |
| control outputs known after reset | all | 66 of 66, final netlists | run 025, `make reset-x-final` |
| cells | about 85,000 | 32,265 per partition and 33,229 in the top's own logic, 162,289 over all levels as placed (25,090 and 21,223 synthesized) | run 025 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels, and as releases with the lock compared | run 025 |

The power figures are at the typical corner on the final netlists with
sign-off's extraction, averaged over each bench run's steady part (from the
bench's `power_from_ns`). The standard-cell ratios include no SRAM. The power
check's SRAM figure (3.835 mW for the 13 memories at full load) rests on a
fault of the check (`memory_power` in `signoff/pending`). From their counted
accesses the memories draw 15.048 mW at full load, 5.114 mW in partial load
and 0.004 mW in idle (`make power-table`, partition 0 taken four times as for
the standard cells), and the chip's full-load total is then 75.107 mW. The IR
figures use the power check's memory figure. Scaled by the ratio of the
totals, the drop with the counted memories is about 0.20% on VDD and 0.18% on
VSS at 1.25 times full load, an estimate.

## Sign-off and own checks

This section describes release 1.1 (run 025). In run 030 the project's own
checks after the top's sign-off did not run, since the call was stopped once
the partition's sign-off had failed.

Both levels were run whole by the installed `signoff` command in every mode
(`func`, `shift`, `mbist`) at the slow, typical and fast corners with
extracted parasitics. The top is checked with the partitions and the kit's
memories as black boxes in LVS and DRC, the partition's inside coming from
its own run, which must have judged the same GDS.

| Level | Run | Verdict |
|---|---|---|
| `harar_part` | sign-off at 5ae3cd3, 10 threads, 30 min | SIGNOFF PASS, 29 checks |
| `harar_part` | `--release` at 5ae3cd3, 4 threads, 29 min, lock compared | SIGNOFF PASS, 30 checks |
| `harar_rot` | `make signoff` at 0280177, 11 threads, 80 min | SIGNOFF PASS, 30 checks |
| `harar_rot` | `--release` at 0280177's content, 5 threads, 40 min, lock compared | SIGNOFF PASS, 31 checks |

The project's own checks ran on the same final layouts within `make signoff`:
the scan shift simulation through all 20 chains, the four-state reset
simulation, the SRAM enable checks on the RTL and in the idle workload of the
final netlists, the flat timing and clock skew of both levels, the
clock-gating share, the power ratios, the IR budget with the full-load IR maps
(`runs/harar_rot_ir.png`, `runs/harar_part_ir.png`), the memories' power from
their counted accesses and the power tables (`doc/checks.rst`). All pass.
The flat timing counts the port budgets from the register nearest the mean
over both levels, which arrives 0.147 ns after the top's own mean at the fast
corner; the top's ECO stage keeps 0.20 ns of hold at its outputs for that.
Each check fails on the bad inputs in `tests/cases/` (`doc/checks.rst`,
`doc/verification.rst`).

`signoff/pending` lists what is open:

- `memory_power`: a fault of the power check (`tool:`), tried again with
  signoff 1.6d in run 025 with the same result. It credits each SRAM with
  the product of its enable duties, so the 13 memories draw 3.835 mW in its
  figure where their counted accesses give 15.048 mW at full load over the
  same window. `make memory-power` gives the memories' power from the
  counts and the kit's energies.
- The misses of run 030 at 0d150b7 (`harar_part:antenna`, mended at
  c051291 and shown only in a scratch run; `harar_rot:slack`,
  `harar_rot:clocks`, `harar_rot:lvs`), each with its figure. These rows must
  come out before the next call.

The hand-off views (`make handoff`: GDS, abstract LEF with antenna areas,
Liberty at three corners, netlists with and without supplies, SPEF at three
corners, SDC per mode, and a manifest with SHA-256 sums) are built from the
final databases and are not committed. `doc/integration.rst` describes
them for chip integration, with the pins, clocks, resets, supply taps,
keep-out, test interface and the known limits of this release.

## Rebuilding

`make signoff` rebuilds both levels from an empty build folder and runs all of
the above at pinned thread counts that add up to the machine's 15 cores. It
builds the partition first (`PART_CORES`, 14), then the top (`TOP_CORES`, 10,
to global routing; `ROUTE_CORES`, 11, from detailed routing on) while the
partition's sign-off and power runs take `CHECK_CORES` (4), then the top's
sign-off (`SIGNOFF_CORES`, 14) with the final netlist simulations and the
gating check beside it on the last core, then the flat timing beside the
top's idle and partial power runs and the memory access counts, and last the
checks that read the power runs. Each level's full-load power and IR come
from its whole sign-off run, which runs the same checks on the same database.
A level's sign-off writes a stamp when it passes, and the flow's stages are
files, so a second call after a stop goes on from the last saved stage.
`build/` may be a link to a folder elsewhere.

Runs 026 to 028 were calls at the RTL of release 1.1 on a slower machine;
run 028 was the first to end (7 h 2 min), with 4 hours of detailed routing in
five antenna passes and single-thread iterations at the keep-out's edges. On
the machine of runs 029 and 030 the partition reaches its views in 16 to 20
minutes and the top its detailed routing about 35 minutes later. Detailed
routing at the top now runs once (50 minutes in run 030), and the ECO stage
repairs its antennas. Its slowest iterations still fall on one worker at a
corner of the keep-out, where the middle row's buses turn past the TopMetal2
straps' rail vias; this is not yet mended (`runs/027-one-call.rst`,
`runs/030-mended-rtl-calls.rst`).

CI (`.ci/run`) runs the front end of sign-off with coverage and mutants, the
partition's placement, early sign-off of both levels, the floorplan check, the
four-state reset and scan shift simulations and the checks' failing cases, in
two lanes side by side. CI passed all 12 steps in a fresh clone with no HOME
at 4 threads, at commit 87468db in 926 seconds, at 0d32385 in 1,538
seconds and at 2aacf96 in 1,731 seconds (beside run 027's detailed routing).
Since 90b51fb `.ci/run` installs numpy and pytest from apt where the system
Python refuses pip (PEP 668); CI passed all 12 steps at 90b51fb with only the
system PATH and an empty HOME (`env -i`), at 4 threads, in 2,147 seconds
(beside run 028's detailed routing).

LAGS, the number of correlator lags, is 12: the first synthesis gave 25,360
partition cells at 16, and 12 is the allowed value nearest the plan's 18,000
(run 000). Both levels are larger than the plan's estimates, and run 000 gives
the causes.

## Tools

The project's sign-off is the installed `signoff` command. The project also
needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, SymbiYosys with z3 (gate proof
only), KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and
pytest, GNU make and `bc`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, sign-off front end of both levels, partition placed, early sign-off of both levels, floorplan check, four-state reset simulation, partition scan shift, and the checks' failing cases |
| `make model-test` | tests of the reference model |
| `make sim` | the top-level bench, every run |
| `make part-place`, `make top-place` | a placed level in `build/` |
| `make part-views` | the partition's abstract and Liberty views (slow, typical, fast) that the top's flow reads |
| `make part-final`, `make top-final` | a routed level with GDS in `build/` |
| `make signoff` | both levels rebuilt to GDS, both sign-off runs and every own check (hours, outside CI) |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, abstract LEF with antenna areas, Liberty at three corners, netlists with and without supplies, SPEF at three corners, SDC per mode) and a manifest with SHA-256 sums (`doc/integration.rst`). They are built, not committed |
| `make scan-shift-final`, `make reset-x-final` | the scan shift simulation through all 20 chains and the four-state reset simulation on the final netlists |
| `make sram-enable`, `make sram-enable-final`, `make flat-timing`, `make power-checks` | the SRAM enable check on the RTL and on the final netlists, the flat timing and clock skew of both levels, and the power, gating, IR, memory and power-table checks |
| `make clock-gates`, `make gate-proof` | every clock gate's enable against the specification's rules (RTL), and the formal proof that the port gates change nothing at the ports |
| `make images` | the layout pictures in `runs/` |

`.ci/run` installs what the checks need and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | the self-checking top-level bench `harar_rot_tb` |
| `model/` | the bit-accurate reference model (Python) |
| `tests/` | model tests, the project's own checks and their failing cases |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO and hand-off scripts |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration, verification, checks, flow, model and review notes |
| `runs/` | run table, run records, sign-off record and layout pictures |
