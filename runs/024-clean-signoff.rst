Clean make signoff of the changed design (commits f993c5b to 014a5a6)
======================================================================

``make signoff`` ran from a fresh clone of commit f993c5b with an empty build
folder (``PART_CORES=8 TOP_CORES=10 CHECK_CORES=4 SIGNOFF_CORES=14``), started
at 00:26 UTC. The partition was built first, and its sign-off and power runs
then went alongside the top's build.

Partition
---------

The partition reached its views in 52 minutes at 8 threads (placement 4 min,
tree 2 min, global route 5 min, detailed route 32 min, slew ECO 5 min). Its
ungated tree was sized at the tree step as in run 023, and the routed
partition gives::

    [INFO FLW-0831] final slow: setup WNS 0.404 ns, TNS 0.000 ns, hold WNS 0.144 ns, TNS 0.000 ns.
    [INFO FLW-0832] final  slow  registers  6080  latency 2.639 to 3.455  mean 3.078  skew 0.816  port registers 250 from +0.002 to +0.242

Its whole sign-off run (4 threads, 42 min) passed 28 checks and failed one::

    FAIL  record       15 of 16 items passed
    SIGNOFF FAIL harar_part (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record check holds the run's main figures to ``runs/signoff.csv``, and
setup slack came out at +0.3745 ns where run 019 had recorded +0.055 ns (a
slack may move by 0.17 ns). The slack figures were renewed with ``--only
slack --record`` on the same database and committed (4ef4d74). The next call
of ``make signoff`` repeats the partition's sign-off, since its pass stamp
was not written.

=====================================  ====================  ====================
Partition, sign-off                    run 019               this run
=====================================  ====================  ====================
setup WNS, slow                        +0.055 ns             +0.375 ns
hold WNS, fast                         +0.042 ns             +0.028 ns
registers on port paths                0.305 ns              0.371 ns
clock-pin slew                         119 ps                113 ps
cell area                              665,166 um2           664,206 um2
IR drop at full load                   0.0253%               0.0218%
power, workload (whole run)            7.362 mW              7.231 mW
power, idle (whole run)                0.595 mW              0.455 mW
=====================================  ====================  ====================

The partition's idle power over the whole run fell by 24% with its ungated
tree sized, and its full load by 2%. These power runs still averaged whole
bench runs, because the window of commit 529f0cd came after f993c5b.

After the restart at d219d74 (below) the partition's sign-off ran again on
the same database, with the bench and the power window of that commit. It
passed 28 checks and failed only ``record`` once more, now on the power figure
that the window changed (14.805 mW against 7.362 recorded) and on the new
figure ``bench_power_from_ns``. Both were renewed with ``--only bench,power
--record`` (commit ba324c9). Its power runs over the steady windows:

=====================================  ====================  ====================
Partition, typical, steady windows     total                 SRAMs (power check)
=====================================  ====================  ====================
idle                                   0.458 mW              0.001 mW
partial                                5.273 mW              0.089 mW
workload                               14.805 mW             0.931 mW
=====================================  ====================  ====================

Its standard cells in idle are 3.3% of its full load (0.457 of 13.874 mW),
and its IR drop at full load is 0.0305%.

Top
---

The top started at 01:18. The tree step ended at setup -0.305 ns on one path,
from ``u_model_engine.code_rate[0]`` through the code-rate adder into
``coef_din[13]``, and +0.098 ns hold. The shared tree step had removed 51
buffers in rebuffer chains, and the repair after it strung a new chain of 48
on that path::

    [INFO FLW-0835] Removed 51 buffers in rebuffer chains.
    [INFO FLW-0831] cts slow: setup WNS -0.305 ns, TNS -0.305 ns, hold WNS 0.098 ns, TNS 0.000 ns.

Global routing's repair then held at -1.019 ns on ``coef_din[13]`` for over
40 minutes without taking the chain out. The top's tree step now removes
chains until none is left (commit d219d74). Run on a copy of this build's
placed top at 4 threads::

    [INFO FLW-0887] Round 1: 45 buffers in rebuffer chains.
    [INFO FLW-0887] Round 2: 46 buffers in rebuffer chains.
    [INFO FLW-0887] Round 3: 0 buffers in rebuffer chains.
    [INFO FLW-0831] cts slow: setup WNS 0.291 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns.

After the restart the top's global route (without overflow) ended at::

    [INFO FLW-0831] global_route slow: setup WNS -0.343 ns, TNS -1.971 ns, hold WNS 0.108 ns, TNS 0.000 ns.
    [INFO FLW-0831] global_route fast: setup WNS 2.510 ns, TNS 0.000 ns, hold WNS -0.021 ns, TNS -0.021 ns.
    [INFO FLW-0833] global_route: cell area 714041 um2, utilization 88.3%.

The worst paths run from the model engine's ``code_rate`` through the
code-rate adder to ``mdl_code_rate`` at the ports. Their launch register sits
behind the engine's unit gate (6.32 ns) and their capture registers behind the
model-path gate, whose branch across the band arrives at 5.07 ns, so they lose
1.25 ns to skew. The global-route estimate read 0.6 ns worse than the extracted
layout in earlier builds, and the ECO stage repairs setup on sign-off's
extraction, so detailed routing was let go on. Detailed routing had started
at 04:08, when this record was last updated.

The run was stopped at 02:48, the checkout moved to d219d74, and
``make signoff`` was called again in the same build folder at 02:49. Between
f993c5b and d219d74 no input of the partition's flow changed, so the
partition's stages stood, and the top went on from its placement. The
partition's sign-off is repeated, since its pass stamp was not written. The
top's detailed routing, ECO stage and sign-off were still ahead at the end of
this session, and a further call of ``make signoff`` goes on from the last
saved stage.

Top, routed
-----------

Detailed routing took 1 h 57 min at 10 threads and ended with no violation
and 4,956,779 um of wire. The ECO stage took 46 minutes. Its three rounds
on sign-off's extraction went::

    [INFO FLW-0870] before slow: setup -0.411 ns, hold -0.703 ns.
    [INFO FLW-0870] round 1 slow: setup -0.043 ns, hold -0.029 ns.
    [INFO FLW-0870] round 2 slow: setup 0.009 ns, hold 0.043 ns.
    [INFO FLW-0870] round 3 slow: setup -0.001 ns, hold 0.049 ns.
    [WARNING FLW-0875] Setup or hold still misses after three rounds of the ECO.

The stage leaves a warning and goes on, so the GDS and the hand-off views
were written (``make handoff``, 26 files, 12 minutes). The partition's third
sign-off call then passed, at 4 threads in 44 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's figures had moved with the new RTL, so its whole sign-off was run
with ``--record`` (10 threads, 2 h 10 min, of which DRC's extra rules took
most, beside the partition's run). Besides ``record`` and an LVS error that
only said the partition's own sign-off had not yet passed when it looked,
two checks failed::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_drive22734/A 2.711 ns (at most 2.507), ANTENNA_347/A 2.711 ns (at most 2.507)
    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.00098 ns (at least 0), coef_read_word[1]_reg/Q to u_model_engine.new_carrier_rate[61]_reg/D; 1 of 14903 endpoints miss, by 0.00098 ns in all

- Setup. Round 3's repair left +0.029 ns on its own estimate, and rerouting
  the round's changed nets took 0.03 ns off a 64-bit rate sum whose last
  gate (``sg13g2_xnor2_1``) drives 46 fF to the register. The stage ran out
  of rounds at -0.001 ns. It now runs up to five rounds and stops at the
  first clean one (commit 9b10af3).
- Slew. ``u_part3/cfg_rdata[29]`` drives 1,230 um from the partition's edge
  into the band. Each round put a ``sg13g2_buf_4`` beside the far load, so
  the long wire stayed on the partition's own driver, and three such buffers
  in a row still left 2.711 ns at the first. A load over its limit more than
  300 um from its driver now gets the buffer beside the driver for the whole
  net (commit 5424a14).

Both are fixes of the ECO stage only, so the top's ECO stage and everything
after it were run again from the routed database (``make signoff-top-lane``
at 10 threads, from 09:45).

On this first routed top, the scan shift simulation passed through all 20
chains of the final netlists (43 minutes for the top with its partitions),
and the four-state reset simulation passed. The top's power runs gave 2.914
mW in idle and 3.309 mW in partial load (typical, steady windows, SRAMs as
the power check counts them).

ECO stage again
---------------

With both fixes the stage ran from the routed database of this build at 10
threads in 50 minutes. ``cfg_rdata[125]`` got one buffer beside the
partition's pin in round 1 and none after, and round 4 ended clean::

    [INFO FLW-0870] round 1 slow: setup -0.094 ns, hold -0.036 ns.
    [INFO FLW-0870] round 2 slow: setup 0.018 ns, hold -0.078 ns.
    [INFO FLW-0870] round 3 slow: setup -0.003 ns, hold 0.068 ns.
    [INFO FLW-0870] round 4 slow: setup 0.018 ns, hold 0.068 ns.
    [INFO FLW-0870] round 4 fast: setup 2.737 ns, hold 0.050 ns.
    [INFO FLW-0833] final: cell area 722855 um2, utilization 88.4%.

The rounds inserted 314 delay cells for hold in all and routed 716, 124, 28
and 8 nets again.

A GDS merged again after sign-off
---------------------------------

The final netlist checks were first started by hand on the top of 06:48,
at 08:15, and their targets called the flow's finish target. Its GDS merge
runs on every call, and the new GDS of each level differs from the old one
in its header date. The partition's signed-off GDS was therefore replaced
by an equal layout with another checksum, and the top's sign-off found no
run of the partition on it::

    FAIL  levels       0 of 1 items passed, 0 s
            fail harar_part: no run of its own has judged this GDS; see 'signoff help levels'

With that the top's power check also counted the partitions at zero. The
final netlist checks and the flat timing now take the final databases as
files (commit 014a5a6), and the partition's sign-off was run once more on
its present GDS, at 10 threads, within the next call of ``make signoff``.

Final call of make signoff
--------------------------

``make signoff`` was called once more at 10:47 at commit 014a5a6
(``PART_CORES=8 TOP_CORES=4 CHECK_CORES=10 SIGNOFF_CORES=11``). The top's
lane only merged the GDS again and rewrote the hand-off views. The
partition's sign-off ran on its present GDS in 36 minutes at 10 threads and
passed::

    SIGNOFF PASS harar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its power runs followed, and the top's power figure was then renewed with
``--only power --record`` (63.893 mW with each partition at the 14.805 mW of
its own run, commit b6b9bc7). The top's sign-off ran from 11:55 at 11
threads, with the final netlist simulations beside it, and took 65 minutes
(DRC with the kit's extra rules 58 minutes)::

    FAIL  clocks       31 of 33 items passed, 399 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.50342 ns (at most 0.5), u_framer.word_sent_reg/CLK at 5.838, mean 5.334; 1 of 81 port registers over
            fail port_skew/mbist/slow_1p08V_125C/clk_core: 0.50342 ns (at most 0.5), u_framer.word_sent_reg/CLK at 5.838, mean 5.334; 1 of 81 port registers over
    PASS  drc          3 of 3 items passed, 3486 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL harar_rot (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults

Every other check of the top passed, setup and hold in every mode at every
corner among them (+0.018 ns setup at the slow corner, +0.050 ns hold at the
typical and fast corners). The miss is one register, 3.4 ps over. Its clock
comes through ``eco_clock22333``, a slew buffer that the ECO stage placed
beside seven framer registers that stand about 1 mm from their leaf buffer
``clkbuf_4_6_0_u_framer.framer_clk_regs``. The buffer adds its own delay, and
the stage corrects port registers that are early but not one that is late.
On the first ECO build the same register was inside the window, so the 3.4 ps
came from the other rounds moving the mean and this branch. The stage never
saw it. Its list of port registers (``port_flops`` in
``flow/clock_report.tcl``) follows only buffers and inverters from each
port and holds 66 registers, all within +0.109 ns of the mean in its own
report, while sign-off counts 81 registers on port paths through logic::

    [INFO FLW-0832] eco            slow  registers  5850  latency 4.572 to 6.303  mean 5.334  skew 1.731  memories 3.706 to 4.454  port registers 66 from -0.187 to +0.105

The fix belongs in the ECO stage: the same list as sign-off, and a step for
a late port register (a stronger slew buffer, or the leaf's net back). The
tree step should then not leave a leaf 1 mm from its registers. It needs the ECO stage and the top's
sign-off to run again, about two hours, and is open. ``signoff/pending``
lists the item.

Own checks
----------

The final netlist simulations ran beside the top's sign-off, and the power
runs and the other own checks after it. The call ended at 13:43 with
``make: *** [Makefile:245: signoff] Error 1``, from the top's sign-off and
the flat timing::

    SCAN PASS: 20 chains
    RESET X PASS
    SRAM ENABLE PASS
    SRAM ENABLE FINAL PASS
    func fast FAIL: hold all: WNS -0.004 ns, TNS -0.004 ns at 1 endpoints
    FLAT TIMING FAIL
    CLOCK SKEW PASS
    chip flops 30928 gated 30768 (99.48%) limit 90%
    chip idle standard cells              4.7455 of   60.0586 mW =   7.90% (at most 15%) pass
    chip partial total                   24.4044 of   63.8931 mW =  38.20% (at most 45%) pass
    chip VDD 0.1367% at full load, 0.1708% at 1.25 times (at most 2.0%) pass
    chip VSS 0.1237% at full load, 0.1547% at 1.25 times (at most 2.0%) pass
    workload  chip, 13 memories               15.0478 mW
    POWER TABLE PASS

The flat hold miss is ``obs_data[8]_reg`` to the output ``obs_data[8]`` at
the fast corner, in every mode. The flat timing counts the port budgets from
the register nearest the mean over both levels, here
``u_part3/u_lane.end_dump_q[41]_reg``, which arrives 0.149 ns after the
top's own mean at the fast corner. The top's sign-off counts from the top's
own mean and passes this output, so the flat figure moves with the
partitions' insertion delay against the top's. A hold margin of that offset
at the block's outputs in the ECO stage would cover it, which was not tried.
It is listed in ``signoff/pending`` and open.

Power tables
------------

``make power-table`` on the final netlists of this build (typical corner,
sign-off's extraction, each bench run's steady window from its
``power_from_ns``, databases of commit 014a5a6). The memories column is the
power check's figure, which undercounts them (``signoff/pending``,
``memory_power``). The standard-cell ratios include no memory. The tables in
mW, as the script printed them:

Partition (harar_part, u_part0):

==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
mW          clock tree      clock gates     registers       logic           leakage         standard cells  memories      
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
idle        0.265           0.028           0.143           0.012           0.009           0.457           0.001         
partial     1.984           0.158           2.145           0.887           0.009           5.184           0.089         
workload    5.199           0.399           5.776           2.491           0.009           13.874          0.931         
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Top (harar_rot, own cells and memories):

==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
mW          clock tree      clock gates     registers       logic           leakage         standard cells  memories      
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
idle        2.284           0.111           0.396           0.113           0.010           2.916           0.002         
partial     2.438           0.125           0.552           0.173           0.011           3.298           0.014         
workload    2.870           0.161           1.074           0.448           0.011           4.562           0.112         
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Chip:

==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
mW          clock tree      clock gates     registers       logic           leakage         standard cells  memories      
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============
idle        3.346           0.221           0.970           0.161           0.047           4.746           0.004         
partial     10.375          0.757           9.131           3.721           0.047           24.032          0.372         
workload    23.665          1.756           24.179          10.411          0.047           60.059          3.835         
==========  ==============  ==============  ==============  ==============  ==============  ==============  ==============

From the counted accesses (``make memory-power``)::

    Memories from counted accesses (make memory-power), mW:
      idle      partition 0.001  top 0.002  chip 0.004
      partial   partition 1.203  top 0.301  chip 5.114
      workload  partition 3.505  top 1.027  chip 15.048

The chip's figures take partition 0 four times, as the standard-cell
ratios do. Summed over each partition's own counts the memories give 5.089
mW in partial load. With the counted memories the chip draws 75.107 mW at
full load, 29.146 mW in partial load (38.81%) and 4.750 mW in idle.

Release runs
------------

Both levels were also run with ``--release`` from the project's own checkout,
where the locked limits are compared, on the same databases::

    SIGNOFF PASS harar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL harar_rot (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

The partition's took 27 minutes at 4 threads and the top's 38 minutes at 6
threads. A release of over 10,000 cells leaves out the kit's extra DRC
rules, which the runs of ``make signoff`` checked.

Before and after
----------------

=========================================  ======================  ======================
Figure                                     run 022                 run 024
=========================================  ======================  ======================
partition setup / hold (sign-off)          +0.055 / +0.042 ns      +0.375 / +0.028 ns
top setup / hold (sign-off)                +0.062 / +0.039 ns      +0.018 / +0.050 ns
top registers on port paths, slow          0.464 ns                **0.503 ns**
flat hold, fast                            +0.013 ns               **-0.004 ns**
top clock-pin slew, typical                112 ps                  105 ps
top cell area                              706,878 um2             722,855 um2
top wire length                            4.284 m                 4.959 m
chip idle standard cells / full load       19.41% (whole runs)     7.90% (steady windows)
chip partial total / full load             44.12% (whole runs)     38.20% (steady windows)
chip IR at 1.25 times, VDD / VSS           0.120% / 0.117%         0.171% / 0.155%
clock gating                               99.47%                  99.48%
top sign-off                               SIGNOFF PASS            SIGNOFF FAIL (clocks)
=========================================  ======================  ======================

Run 022's power figures averaged whole bench runs. Over the steady windows
its databases gave 10.68% idle (``doc/checks.rst``), so the windows alone
account for most of that step, and the gates and the sized trees for the
rest (run 023's tree-step estimate, whole runs: 18.19% to 13.87%). The IR
drop rose with the windowed full-load power (63.9 against 34.6 mW).

Not run
-------

The ECO fix for the late port register and the output hold margin for the
flat timing, with the top's ECO stage and sign-off after them (about two
hours). One uninterrupted call of ``make signoff`` at a single commit. The
gate proof's bounded run of the model engine (its k-induction and PDR
proofs passed in run 023).
