First synthesis and the choice of LAGS
======================================

Both levels were synthesized by the project flow (``make part-synth``,
``make top-synth``) from the first complete RTL (commit 0906204), with clock
gates inserted and before scan. Counts are from ``reports/cells_synth.txt``.

=====================  ===========  ===========
Figure                 harar_part   harar_rot
=====================  ===========  ===========
cells                  25,360       21,521
buffers                1,902        1,311
inverters              1,944        1,673
flops                  5,901        6,556
clock gates            326          268
cell area (um2)        470,354      458,178
plan estimate (cells)  18,000       13,000
=====================  ===========  ===========

The top's count leaves out the four partitions, which are macros there.

LAGS
----

We then synthesized the partition at LAGS = 12 and 16 from the same RTL
(``BUILD_DIR=build/lags12`` with ``VERILOG_TOP_PARAMS="LAGS 12"``, and
``build/lags16``), while the partition's long paths were being reworked:

======  ========  ============
LAGS    cells     area (um2)
======  ========  ============
12      24,747    791,940
16      25,626    811,569
======  ========  ============

The area column includes the two memories (243,283 um2). Each lag costs about
220 cells, so the partition is above 18,000 at every allowed value and 12 comes
nearest. We set LAGS to 12. The bench places its signals relative to the
prompt lag (LAGS / 2), and all 11 runs pass at 12.

Why both levels are above the plan
----------------------------------

- The partition holds 5,900 flops against the plan's floor of 4,300: the
  loop engine keeps two job register sets (630 flops) so that a second close
  can arrive while one is computed, the slot status is in flops (432), and the
  NCO bank, prefetch buffer and lag update pipeline add about 1,500. The loop
  engine with its multiplier is 6,900 cells.
- The top holds the framer FIFO (16 x 64 flops), four record buffers (768
  flops), the input and output registers of five memories, the 32-bit sample
  FIFO and the ring bridge. Its flops alone are half the plan's 13,000 cells.

Nothing was padded or cut to move either figure.
