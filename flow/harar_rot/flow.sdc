source $::env(PROJECT_ROOT)/constraints/harar_rot.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clocks, so that hold
# repair covers the chains. The enable is free here and changes only between
# shift and capture: its core paths get the whole period for the tree, and its
# paths into the sample and ring domains are bounded like any asynchronous input.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 0.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]

# TEST MODE
# The test mode reaches every clock gate's test enable and the reset bypasses.
# Held by case analysis, its net is left out of repair and stays one unbuffered
# wire, so the flow sees it free and static, as the scan enable.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk_core -max 0.0 [get_ports test_mode]
set_input_delay -clock clk_core -min 0.0 [get_ports test_mode]
set_max_delay 40.0 -from [get_ports test_mode] -to [get_clocks {clk_samp clk_ring}]
set_false_path -hold -from [get_ports test_mode] -to [get_clocks {clk_samp clk_ring}]

# FANOUT
# The kit's Liberty gives a fanout limit of 8 that repair does not read by itself.
set_max_fanout 8 [current_design]
