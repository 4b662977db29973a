source $::env(PROJECT_ROOT)/constraints/harar_part.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clock, so that hold repair
# covers the chains. The enable is free here and changes only between shift and
# capture, so it is given the whole period for its tree to every scan flop.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 0.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]

# TEST MODE
# The test mode reaches the test enable of every clock gate. Held by case analysis,
# its net is left out of repair and stays one unbuffered wire, so the flow sees it
# free and static, as the scan enable.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk_core -max 0.0 [get_ports test_mode]
set_input_delay -clock clk_core -min 0.0 [get_ports test_mode]

# FANOUT
# The kit's Liberty gives a fanout limit of 8 that repair does not read by itself.
set_max_fanout 8 [current_design]

# INPUT HOLD MARGIN
# The register behind cfg_req lost 0.14 ns of hold between global route and
# sign-off, so the flow repairs every data input against an earlier minimum.
set_input_delay {*}[at_mean_arrival clk_core] -min -0.15 [all_inputs -no_clocks]
