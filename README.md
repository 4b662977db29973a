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

The design is **not signed off**. The RTL of the partition is frozen at
commit 71c9446 (see the specification, RTL freeze); the top's RTL changed
after the freeze by its unit clock gates (commit 2eab848), for the idle power
that run 018 measured. Figures come from the build named in each row.

- The partition (`harar_part`) is signed off: rebuilt with delay cells in
  its clock padding (flow at commit fb9b064, 8 threads), its whole sign-off
  run in every mode and corner gives **SIGNOFF PASS** with 28 checks
  (run 019), and with 29 when repeated on the same database (run 021). Its
  idle power fell from 1.126 to 0.595 mW.
- The top (`harar_rot`) was routed with 320 um corridors and mended by the
  new post-route ECO stage on sign-off's extraction. The first ECO build
  (commit 06aa89a, run 020) passes slack (setup +0.062 ns, hold +0.035 ns
  at the fast corner) and electrical in a whole sign-off run, for the first
  time, and stays open on clocks: 33 register clock pins at up to 389 ps of
  slew at the typical corner against 150 ps, and the reset registers up to
  0.830 ns before the mean against a window of 0.5 ns. Its LVS stopped with
  an error, because the partition's own whole run had to be repeated first.
- The ECO stage of the committed flow (commit e770bc7) also buffers far
  clock pins, delays early data-port registers and keeps 0.10 ns of hold at
  the partitions' inputs (run 021). On sign-off's parasitics, slack, clocks
  and electrical checks, the clock-pin slew now passes, and two misses
  remain: removal in shift mode at the fast corner (-0.040 ns at 3 MBIST
  registers behind the new clock buffers) and the reset registers (0.837 ns
  early). The other checks, DRC and LVS among them, were not run on this
  database.
- The project's own checks on the final layouts of run 020: scan shift
  through all 20 chains, four-state reset, SRAM enables in idle, clock gating
  (99.47% over the chip) and clock skew pass. On run 021, the chip's partial
  load is 44.0% of full load and passes, and idle standard cells are 19.3%
  against 15% (run 018: 53.1% and 32.6%), with the top's own standard cells
  at 4.14 mW in idle. The flat timing of both levels passes on run 021.

The top's misses, its flat timing and the chip's power ratios are listed in
`signoff/pending` with their figures, and runs 015, 018 to 021 give their
causes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup / hold, every mode, slow and fast, extracted | not negative | +0.055 ns / +0.042 ns | run 019, SIGNOFF PASS |
| top setup / hold, every mode, slow and fast, extracted | not negative | run 020: +0.062 ns / +0.035 ns fast; run 021: +0.029 ns / -0.040 ns (removal, shift, fast, 3 endpoints) | runs 020, 021 |
| flat timing of both levels | not negative | setup +0.029 ns, hold +0.011 ns fast (+0.011 ns across the partitions' edges) in every mode; run 020 missed hold by 0.011 ns at 2 partition inputs | run 021 |
| registers on port paths | within 0.5 ns of the mean | partition 0.305 ns; top reset registers 0.837 ns early at slow | runs 019, 021 |
| clock-pin slew at typical | at most 150 ps | partition 119 ps; top within 150 ps (run 021; 389 ps on 33 pins in run 020) | runs 019, 021 |
| slot block start-to-start | at most 68 cycles | 68 | bench `test=workload` |
| all active slots of one block | at most 1,837 cycles | 1,644 | bench `test=workload` |
| partition shape and utilization | 2:1 at 52% | 1,884.0 x 941.2 um, 52.6% routed | run 019 |
| channels between partitions | at most 50 um | 40 um | run 007, floorplan check |
| flops behind clock gates | at least 90% | 99.47% over the chip (99.75% in the partition, 98.42% in the top's own) | run 020, `make clock-gating` |
| partial load power | at most 45% of full load | 44.0% over the chip (15.218 of 34.574 mW); the partition alone 36.8% | run 021, `make power-budget` |
| idle standard-cell power | at most 15% of full load | 19.3% over the chip (6.515 of 33.840 mW); the partition alone 8.3% | run 021, `make power-budget` |
| no SRAM enabled for an idle slot | rule | RTL: 0 idle-slot enables in eleven runs; final netlists: no memory enable in the idle workload | `make sram-enable`, `make sram-enable-final`, run 020 |
| static IR drop at 1.25 x full load | at most 2% per rail | 0.144% on VDD, 0.195% on VSS over both levels (run 018); partition alone 0.0253% at full load (run 019) | runs 018, 019, `make ir-budget` |
| cells | about 85,000 | 32,310 placed per partition (run 019), 31,472 in the top, 112,930 over all levels (run 018; 25,090 and 21,138 synthesized) | runs 019, 018 |
| routing, DRC, LVS, whole sign-off | SIGNOFF PASS | partition SIGNOFF PASS (runs 019, 021); top: routed, SIGNOFF OPEN on clocks, LVS stopped for want of the partition's run (run 020); run 021 not run whole | runs 019, 020, 021 |

## Sign-off and own checks

Both levels were run whole by the installed `signoff` command in every mode
(`func`, `shift`, `mbist`) at the slow, typical and fast corners with
extracted parasitics. The partition passes every check (runs 019 and 021).
The top's whole run on the first ECO build (run 020) passes lock, design,
size, structure, antennas, grid, placement, equivalence, bench, crossings,
coverage, mutants, parasitics, corners, slack, electrical, power,
gate-level simulation, IR drop and rtl, leaves clocks open, and stopped in
LVS as described above. Its DRC (the kit's deck and its extra rules, the
partitions and memories as black boxes) was stopped unfinished after 2 h 50
min at the end of the session. Run 018's top passed DRC and LVS on the same floorplan and
grid. The committed flow's top (run 021) was run only for parasitics,
slack, clocks and electrical.

The project's own checks ran on the final layouts: the scan shift
simulation through all 20 chains, the four-state reset simulation, the SRAM
enable check in the idle workload and the clock-gating share on run 020, the
flat timing, clock skew and power ratios on run 021, and the IR budget with
the full-load IR map in `runs/harar_rot_ir.png` on run 018
(`runs/harar_part_ir.png` for the partition, run 019). Each of them fails on
the bad inputs in `tests/cases/` (`doc/checks.rst`, `doc/verification.rst`).

`make signoff` rebuilds both levels from a clean build folder and runs all of
this. Its steps took about six hours in all in the runs of this build. CI (`.ci/run`) runs the front
end of sign-off with coverage and mutants, the partition's placement, early
sign-off of both levels, the floorplan check, the four-state reset and scan
shift simulations and the checks' failing cases. The last CI run (commit ba2e2a4) passed all 12 steps in 41 minutes at 6
threads beside sign-off and layout runs.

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
| `make part-views`, `make top-views` | abstract LEF and Liberty views (slow, typical, fast) of a level |
| `make handoff` | both levels' views, and a list of every hand-off file (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
