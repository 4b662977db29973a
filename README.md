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

## Release 1.1

This is release 1.1 of Harar-ROT. Both levels are signed off: **SIGNOFF
PASS** at `harar_part` and at `harar_rot`, in every mode at the slow, typical
and fast corners, and as releases (`signoff run --release`, lock
compared), and every own check passes on the final layouts. The figures
come from run 025 (`runs/025-eco-port-registers.rst`). The top's sign-off
ran within `make signoff` at commit 0280177. The partition passed within
`make signoff` in run 024 at 014a5a6 and its layout has not changed since;
its sign-off was run once more, directly, at 5ae3cd3. No flow input changed
between these commits.

Release 1.0 (run 024) missed on the top by one port register, clocked 0.503
ns after the mean against 0.5 ns, and in the flat timing by 0.004 ns of hold
at one output. The top's ECO stage now finds the registers on port paths as
sign-off does, feeds a late one from higher up its clock branch, and keeps
0.20 ns of hold at the outputs for the flat timing (commit a7ab0f3).

The build folder of both runs began empty in a fresh clone (run 024) and was
resumed at each fix from the last stage whose inputs had not changed: after
the top's tree step was fixed (d219d74), after three fixes of the top's ECO
stage (9b10af3, 5424a14, a7ab0f3), and after the final netlist checks stopped
merging the GDS again (014a5a6). No input of the partition's flow changed
in that time; the top's stages from the tree step, and later from the ECO
stage, were redone. A single uninterrupted call from an empty folder at one
commit has not yet passed. Runs 026 (0f0a3da), 027 (2aacf96) and 028
(3f73ba9) each started one; in all three the partition passed its whole
sign-off beside the top's build (run 028 with the locked limits compared),
and the top's detailed routing ran for hours, with single iterations of up to
112 minutes on one thread at the keep-out's edges (see Rebuilding). Runs 026
and 027 did not reach the top's sign-off within their sessions. Run 028 ended,
after 7 h 2 min with 4 hours of detailed routing: SIGNOFF PASS at
`harar_part` (30 checks), and at `harar_rot` 29 checks passed (timing in
every mode and corner, grid, IR, LVS, DRC, equivalence, mutants and the
rest) but `clocks` and `record` failed, so it signs nothing off. In `clocks`
one register at the end of a scan chain was clocked 0.779 ns before the mean
against 0.5 ns, since the ECO stage did not count the registers that drive
the scan outputs among the port-path registers; the ECO stage now counts
them (5e9e4c6), and a scratch run of it on run 028's routed top gave that
register a delay cell; its third round ended at +0.061 ns setup and +0.022
ns hold, and sign-off's `clocks,slack` on it passed slack and the port skew
but failed clock-pin slew by 0.54 ps (150.54 ps at typical) on one MBIST
register, so the change is not yet shown to close the top's sign-off. In `record` the four-cut rail vias had moved the top's wire
(-14%) and cell area (-2.6%) beyond 2% of the recorded figures, which were
renewed from run 028 (9d5826b). Every own check passed on run 028's final
databases (flat timing +0.091 ns setup and +0.013 ns hold, chip idle 7.46%,
partial 37.93%, IR 0.176% at 1.25 times). Run 028's figures will replace run
025's only once such a call has passed. The top's flow at HEAD differs from run
025's at global routing (a724d52), which repairs setup only, and in the grid,
whose rail vias under the TopMetal2 straps are now four cuts wide (33703ac),
both first judged by the top's sign-off in run 028, and in the ECO stage's port-path registers
(5e9e4c6), which no whole call has yet run.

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

Runs 026 and 027 (`runs/026-one-call.rst`, `runs/027-one-call.rst`) are calls
from an empty folder at one commit. Neither was resumed; run 026 ended with
its session and run 027 was stopped in detailed routing once it could no
longer end within its session. In both the partition reached its views (40 and
57 minutes at 14 threads) and passed its whole sign-off beside the top's build
(SIGNOFF PASS, 29 checks, 44 and 68 minutes at 4 threads); the machine ran 1.2
to 2 times slower in run 027 for the same work. Run 026's global routing took
60 minutes, 41 of them in a hold repair that cycles on one scan input, so the
top's global routing now repairs setup only and leaves hold to the
detailed-route stage (a724d52): 29 minutes in run 027, with the same timing
figures at the start of detailed routing.

Detailed routing is now the long pole. In run 025 its slowest iteration took
17 minutes. In runs 026 and 027 single guide-tile iterations ran on one thread
for 112 and 37 minutes (run 026 in its second pass after antenna repair, run
027 in its first), and the router's reports from those passes put 26 of 38 and
138 of 237 violations at the keep-out's north-west corner and west edge. The
global route fills the gcells just above the keep-out to nearly their last
Metal3 and Metal5 tracks with the detours of the middle row's buses and the
west inputs of the framer's history multiplexer, which sits on the keep-out's
north edge and is reached from the west only through the 46 um gap between the
coefficient memory and the keep-out. Scratch trials on run 027's databases did
not remove the stall, and the flow is unchanged by them: halving the capacity
of the gcells along the keep-out's edges in the global route left an overflow
of 26 in that gap; a wider gap (the coefficient memory 100 um from the
keep-out) stopped on congestion in the incremental route after the design
repair; and a halo of three rows round the keep-out cleared the north-west
corner but moved the hot spot to its south-west corner, where one iteration
took 24 minutes. Both hot spots lie beside TopMetal2 straps, whose rail vias
were stacks the strap's full width that closed about 20 Metal2 and Metal4
tracks at every rail under a quarter of the band. The grid now joins each rail
with four cuts (1.4 um wide). In a trial rebuild of the top from run 027's
floorplan this gave Metal2 and Metal4 19% more tracks in the global route,
which ended with no overflow at +0.170 ns of setup slack in 8 minutes at 14
threads (run 027: -0.317 ns in 29 minutes at 10); the ECO stage and sign-off
have not run on it (`runs/027-one-call.rst`).

Run 028 (`runs/028-one-call.rst`) is the first call on that grid, at
3f73ba9, from an empty folder, and the first to end: 7 h 2 min, at run 027's
machine speed (the partition's views took 62 minutes). Its top repeated the
trial's figures (+0.170 ns after global routing, 8 minutes at 10 threads) and
was routed with no violation and no antenna violation, but the detailed-route
stage took 4 hours at 11 threads: five passes, since each antenna repair
(298, 33, 6 and 5 diodes) reroutes, and in the first three passes iterations
of 12 to 19 minutes ran on one thread. The router's last surviving report
puts 14 of its 26 violations along the keep-out's north edge, and the global
route fills the three gcell rows north and south of the keep-out to 80 to 90%
of their Metal3 and Metal5 tracks with the buses that pass it, as the plan
routes them. The ECO stage took 23.5 minutes, the top's sign-off 45 and the
checks after it 16. A global route with Metal3 at 70% and Metal5 at 85% of
their tracks (in place of 95% and 100%) needed 29 extra iterations to remove
its overflow at the east end of the band, and 9% more wire; its design repair
had not ended after 25 minutes at 2 threads, and it was stopped. So the
whole call needs about 7 hours at this machine's speed with detailed routing
as in run 028, against the 5 hours aimed at; detailed routing is the part to
cut.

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
