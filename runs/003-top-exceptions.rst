Top: crossing exceptions lost before placement
==============================================

The first placement of ``harar_rot`` timed the core reset into the sample
domain as an ordinary path between the two clocks, although the functional
SDC bounds it by ``set_max_delay``::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_samp_reset_sync.stage[1]_reg
              (recovery check against rising-edge clock clk_samp)
                                    -6.791   slack (VIOLATED)

The SDC that the floorplan step wrote had kept the exceptions but not their
pins::

    set_max_delay -ignore_clock_latency\
        -from  8.5100
    set_max_delay -ignore_clock_latency 8.5100
    set_false_path -hold\
        -from

At that time the flops became scan flops in the floorplan step, by deleting
each flop and creating its scan twin under the same name. The exceptions read
after synthesis named pins of the deleted cells, and OpenSTA then held them
with empty lists; one ``set_max_delay`` lost its ``-to`` and would have bound
every path from ``rst_core_n``. OpenROAD's ``scan_replace`` gave the same
result. The flops are now replaced in synthesis (``chtype`` to the
``sg13g2_sdfrbpq`` family, ``SCE`` on ``scan_en``), so the netlist that the
SDC is read on is the one the layout keeps. The area behind the outline is
unchanged by the move (1,464.40 x 733.32 um either way on the same netlist).

Two more faults showed in the next run:

- The FIFO entries' exception had no ``-to``, so it also bounded the sample
  chain's last flop to ``scan_out[18]`` at one core period (-91.4 ns). The
  three held-data exceptions now end at the receiving clock's data pins.
- The flow's four-cycle multicycle on ``scan_en`` also reached the sample and
  ring registers, where a clock with no common period placed the hold check
  hundreds of nanoseconds away (hold WNS -705.7 ns at
  ``u_samp_reset_sync.stage[1]_reg/SCE``). The multicycle now ends at
  ``clk_core``, and the enable's paths into the other two domains are bounded
  like an asynchronous input.
- Changes to ``constraints/harar_rot.func.sdc`` did not rerun synthesis, since
  the flow's SDC only sources it. Each level's configuration now makes the
  functional SDC, the synthesis script and the hook scripts prerequisites of
  their stages.

After the fixes every path between clocks is bounded. The worst bounded path
has 2.03 ns of slack and the worst recovery check 1.24 ns.

====================================  ===================  ==================
Figure                                first placement      after the fixes
====================================  ===================  ==================
core reset into clk_samp (ns)         -6.791               bounded, met
setup WNS (ns)                        -8.791               -10.208
setup TNS (ns)                        -7,744               -8,839
====================================  ===================  ==================

The remaining setup misses are in the RTL (see the top's placement record).
The signoff command's early run passes sdc, constrained and exceptions on the
placed top with the current SDC files. Hold was not repaired; global routing
and DRC were not run.
