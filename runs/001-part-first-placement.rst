Partition: first placement of the full RTL
==========================================

The first placements of ``harar_part`` ran the whole flow to detailed
placement: synthesis with clock gates, scan flops, the outline from the
measured area, ports, memories, grid, stitched chains and placement.

Memory Liberty
--------------

While the flow was brought up, ``repair_design`` stopped on the memories'
read data::

    [ERROR RSZ-0169] Max cap for driver u_state.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's memory Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in
pF units. Its load tables end at 0.064 pF, so the value is 64 fF written in
farads. The flow now reads copies of the three corners' views with 0.064 pF
(``build/memory_views``), and the SDC sets 0.064 pF on the memory outputs for
sign-off, which also needs the pins listed under ``[[timing.macro_pin]]``.

Scan enable
-----------

The first run timed ``scan_en`` like a data input at the functional clock,
with the 5.0 ns port budget. Its tree to every scan enable filled the report:

    -2.750   989  scan_en -> u_lane.u_sample_buffer.bank[*][*]$_DFF_P_
    -2.636    55  scan_en -> trk_data[*]$_DFF_P_

In sign-off, ``scan_en`` is held by case analysis in every mode, so these
paths exist only in the flow. A false path from the port left every scan
enable unconstrained, and the flow's own check stopped at global placement
(``check_setup reports unconstrained or unclocked logic``, 5,901 endpoints).
The flow's SDC now gives the enable's paths four core cycles, which is below
the 40 ns shift period, and keeps the enable free so that the shift paths
stay timed for hold repair.

=====================  ==============  ==============
Figure                 first run       scan enable
                                       multicycle
=====================  ==============  ==============
flops                  5,883           5,901
setup WNS (ns)         -7.359          -7.513
setup TNS (ns)         -14,748         -4,555
hold WNS (ns)          -0.658          -0.667
=====================  ==============  ==============

The RTL changed between the two runs, so not all of the TNS change is due to
the constraint. The worst paths of both runs are in the RTL's loop engine
(``u_loop.step`` to ``u_loop.accumulator``, 62 stages) and lag update
(``write_index`` to the ``job_`` registers, 46 stages). Hold is with ideal
clocks and was not repaired. Global routing and DRC were not run.
