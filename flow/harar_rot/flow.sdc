source $::env(PROJECT_ROOT)/constraints/harar_rot.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clocks, so that hold
# repair covers the chains. The enable is free here and changes only between
# shift and capture. It counts from the registers' mean clock arrival with no
# delay outside, since counted from the clock port it missed hold by 4.9 ns behind
# the top's 5.5 ns tree. Its paths into the sample and ring domains are bounded
# like any asynchronous input.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_samp clk_ring}]

# TEST MODE
# The test mode reaches every clock gate's test enable and the reset bypasses.
# Held by case analysis, its net is left out of repair and stays one unbuffered
# wire, so the flow sees it free and static, as the scan enable.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]
set_max_delay 40.0 -from [get_ports test_mode] -to [get_clocks {clk_samp clk_ring}]
set_false_path -hold -from [get_ports test_mode] -to [get_clocks {clk_samp clk_ring}]

# PARTITION TEST PATHS
# Inside a partition the scan enable and the test mode reach every flop, which takes
# up to 6.6 ns at the slow corner, so their paths into the partitions get two core
# periods. The reset port reaches the partitions' reset pins only through the test
# mode's bypass of the reset synchronizer. All three are constant in every mode that
# sign-off times (case analysis in func, shift and mbist); they change only between
# modes, and the test protocol of the specification (Test interface) changes them
# with the core clock held, at least two core periods before its next rising edge.
# The scan shift bench asserts that protocol on its stimulus.
set partition_test_pins [get_pins {u_part*/scan_en u_part*/test_mode}]
set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}] -to $partition_test_pins
set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}] -to $partition_test_pins
set_multicycle_path 2 -setup -from [get_ports rst_core_n] -to [get_pins u_part*/rst_core_n]
set_multicycle_path 1 -hold -from [get_ports rst_core_n] -to [get_pins u_part*/rst_core_n]

# FANOUT
# The kit's Liberty gives a fanout limit of 8 that repair does not read by itself.
set_max_fanout 8 [current_design]
