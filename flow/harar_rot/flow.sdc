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
