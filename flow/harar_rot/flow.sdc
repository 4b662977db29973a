source $::env(PROJECT_ROOT)/constraints/harar_rot.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clocks, so that hold
# repair covers the chains. The enable itself changes only between shift and
# capture, under a 40 ns shift clock: its core paths get four core cycles, and its
# paths into the sample and ring domains are bounded like any asynchronous input.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk_core]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk_core]
set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]
