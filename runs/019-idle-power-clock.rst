Idle power: clock padding, top unit gates and a rebuild of both levels
======================================================================

Run 018 missed both of the chip's power ratios (idle standard cells 32.6% of
full load against 15%, partial load 53.1% against 45%). We split the idle
run's instance power (``power/instances.tsv``, typical corner) by kind before
changing anything:

=====================================  ============  ==================
Idle power, run 018                    top          partition (each)
=====================================  ============  ==================
delay buffers at full clock rate       3.18 mW       0.76 mW
other clock buffers at full rate       3.21 mW       0.15 mW
flops clocked in every cycle           2.16 mW       0.07 mW
clock gates and the rest               0.70 mW       0.15 mW
total                                  9.25 mW       1.13 mW
=====================================  ============  ==================

Two causes stand out:

- The tree builder pads with ``sg13g2_buf_8``, about 0.1 ns each at the slow
  corner. The top's registers wait for the partitions' insertion delay behind
  chains of 230 such buffers in all, which toggle in every workload, and each
  partition has chains of its own ahead of its root gate.
- At the top, 431 flops (the record ports' copies of the active slots, the
  framer's output and skid registers, the MBIST engines) and the clock pins
  of about 130 clock gates hang on the ungated tree, so its leaves run with
  no slot active.

Changes
-------

- ``swap_padding_for_delay_cells`` (``flow/clock_padding.tcl``) replaces the
  head of every padding chain by ``sg13g2_dlygate4sd3_1`` cells of the same
  delay. A trial on the placed partition first put the cells where the
  removed buffers stood, and the chains came out 0.35 ns late, since a delay
  cell's weak output drove the wire between two of them. Placed together at
  the first kept buffer, and run after the trim, the partition's tree gave::

      [INFO FLW-0847] Replaced 144 delay buffers in 13 chains by 23 delay cells.
      [INFO FLW-0832] clock_tree  slow  registers 6080  latency 2.781 to 3.500  mean 3.179  skew 0.720
                      port registers 250 from -0.122 to +0.150

  against a mean of 3.200 ns, a skew of 0.820 ns and port registers from
  -0.107 to +0.170 ns before (commit 7bec763).
- The framer, each record port and the top MBIST engines got a unit clock
  gate in the RTL (commit 2eab848, specification, Power). The bench passed
  all 16 runs, and the mutant draw of the top caught 28 of 30 and 16 of 20
  (doc/verification.rst).
- At the top, a clock driver whose registers spread over 400 um is cloned for
  each group (commit 5f7f468), for the 342 ps framer leaf of run 018.

Partition
---------

The partition was rebuilt from its placement with the new padding (commit
fb9b064, 8 threads). The whole sign-off run gave **SIGNOFF PASS** with 28
checks, recorded with ``--record``::

    SIGNOFF PASS harar_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ===================  ===================
Figure (sign-off)                      run 017              run 019
=====================================  ===================  ===================
setup WNS, slow                        +0.301 ns            +0.055 ns
hold WNS, fast                         +0.051 ns            +0.042 ns
registers on port paths (skew)         0.318 ns             0.305 ns
clock-pin slew, typical                117 ps               119 ps
cell area                              669,309 um2          665,166 um2
power, ``workload``                    8.257 mW             7.362 mW
power, ``partial``                     3.362 mW             2.709 mW
power, ``idle``                        1.126 mW             0.595 mW
idle standard cells / full load        13.9%                8.3%
partial / full load                    40.7%                36.8%
IR drop, full load                     0.0275%              0.0253%
=====================================  ===================  ===================

The setup slack fell by 0.25 ns. The worst path is now the loop engine's
state into the root clock gate's enable (``u_loop.state[0]_reg`` to
``u_clocking.u_root_gate.u_icg``, +0.055 ns in func and mbist at the slow
corner), a gating check against the gate's own clock pin, which the tree
reaches about 2.5 ns before the loop engine's registers. The partition's
clock-to-output at its ports stayed within 13 ps of the old views, so the
top built on the old views stands.

Top
---

The top was rebuilt from synthesis with the gated RTL and the new clock
steps (commit 5f7f468, 8 threads)::

    [INFO FLW-0849] Cloned 56 clock drivers on 50 nets whose sinks spread over 400 um.
    [INFO FLW-0847] Replaced 278 delay buffers in 34 chains by 46 delay cells.
    [INFO FLW-0832] cts  slow  registers 5842  latency 4.725 to 6.553  mean 5.453  skew 1.828
                    port registers 66 from +0.010 to +0.224

Its global route did not converge:

===============================  ==========================================
Metal2, Metal3, Metal4; rounds   Overflow
===============================  ==========================================
0.65, 0.2, 0.15; 30 iterations   904 and 470 at the ends of two rounds that
                                 drop clock rules; stopped in the third
0.5, 0.1, 0.15; 30 iterations    191, 27 and 17 over three rounds, 3 at the
                                 end (GRT-0116)
0.5, 0.05, 0.1; 30 iterations    5 at the end of one round (GRT-0116)
0.5, 0.05, 0.1; 60 iterations    1 at iteration 50, 9 at the end (GRT-0116)
===============================  ==========================================

Every remaining overflow sat at the east corners of hist2 and hist3, within
20 um of the memory edge, where the framer's words, the history units' record
data and the east corridor's port nets turn around the memories. The build
placed 17% more cell area between x = 3,600 and 3,800 um than run 018 had at
the end, with 2,561 hold buffers after the tree (2,232 in the routed top of
run 018), 420 of them on the history units' inputs. The corridors at both
ends of the band therefore grow from 280 to 320 um (commit dc551c8), so the
history memories stand 40 um further in.

With 320 um corridors (commit dc551c8, placement onwards, synthesis kept) the
global route converged. The flow's own figures (its estimate, not sign-off's):

=====================================  ==================================
Figure (flow's own reports)            Top, commit dc551c8
=====================================  ==================================
clock drivers cloned for spread        39 on 36 nets
padding buffers replaced               221 in 27 chains, by 37 cells
register latency after the tree, slow  4.92 to 6.66 ns (mean 5.85)
registers on port paths after the tree -0.329 to +0.310 ns of the mean
setup / hold after the tree            +0.310 ns slow / +0.097 ns fast
global-route overflow                  0
setup / hold at global route           +0.151 ns slow / -0.098 ns fast
hold after the second repair           +0.129 ns slow / +0.100 ns fast
utilization with the partitions        88.2%
=====================================  ==================================

Its synthesis and the partition views it was placed on came from before the
partition's rebuild; the views' clock-to-output at the ports differs by at
most 13 ps, and the abstract is the same file, so the top's results were kept
(their dates were moved forward so that make would not synthesize again).
Detailed routing had started when this record was written.

Post-route ECO trials
---------------------

Two versions of an ECO stage ran on the routed top of run 018 in a scratch
folder (4 threads). Both extract as sign-off does, and both read the same
slack as sign-off before repair (setup -0.864 ns, hold -0.243 ns). Each
then routed its changes and extracted again:

===============================================  ====================  ====================
                                                 pin loads only        placement estimate
                                                 for new nets          for new nets
===============================================  ====================  ====================
after repair (setup / hold, slow)                +0.020 / +0.051 ns    +0.197 / +0.051 ns
cells new, moved or resized; nets rerouted       452; 919              252; 499
after routing (setup / hold, slow)               -1.600 / -0.507 ns    -1.129 / -0.457 ns
slew and capacitance violations after routing    91 and 81             62 and 75
===============================================  ====================  ====================

``estimate_parasitics`` replaces the extracted parasitics of every net (it
read setup at +0.465 ns on the same database), so the second trial read the
extraction again after it. That trial also held every unchanged cell in
place. The trials are not part of the flow, and their script is not kept.
Both left long new nets: the
buffers on the memories' read data stood at the memory's corner, not at
the pin, and gave up to 0.23 pF. The stage needs new nets timed as routed
before it can repair on the extraction.

Not run
-------

The top's sign-off, power runs, flat timing and the chip's power ratios were
not run on this build, since it was still in detailed routing when this
record was written. The chip's ratios therefore stand at run 018's figures.
