Partition: whole sign-off run of build p8
=========================================

Build p8 is the partition as the committed flow builds it (flow at commit
fdf6af1; no partition RTL, constraint or flow file has changed since). We ran
the sign-off command on the routed layout, every check in every mode, with
``--record``, through a scratch copy of ``signoff/harar_part.toml`` that points
at ``build/p8``. The run took about 40 minutes on 7 cores.

Result
------

27 checks pass, among them slack in every mode and corner, clocks, routing,
antennas, equivalence, the gate-level bench, coverage, mutants, power, IR drop,
DRC and LVS. One check is open and one failed.

::

    OPEN  electrical   25 of 28 items passed, 218 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_mem.u_macro/A_DIN[59] 0.6176 ns (at most 0.5952)
    PASS  drc          3 of 3 items passed, 1473 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row harar_*:record: remove the row
    SIGNOFF FAIL harar_part (not signed off): 27 passed; failed: record; open: electrical

The record check failed only because the pending list still named both levels
for ``runs/signoff.csv``, which this run wrote. The row now names the top
alone.

=====================================  ==================  ==================
Figure                                 p7 (run 012)        p8
=====================================  ==================  ==================
setup WNS, slow                        +0.361 ns           +0.301 ns
hold WNS, fast                         -0.102 ns           +0.051 ns
port registers from the mean, slow     within 0.5 ns       0.319 ns
clock-pin slew, typical                pass                117 ps
slew pins over the limit, slow         3                   1
IR drop at full load, VDD              0.029%              0.027%
power, ``test=workload``               8.187 mW            8.257 mW
coverage, lines / branches             pass                98.9% / 97.3%
DRC, LVS                               clean               clean
=====================================  ==================  ==================

Open
----

- One memory data input (``u_state_mem A_DIN[59]``) is 4% over its slow-corner
  slew limit with the extracted parasitics at maximum RC, in all three modes.
  The flow repairs slew on its own estimate at nominal RC with a 10% margin,
  which this net's wire does not meet after extraction.
