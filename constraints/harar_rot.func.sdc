# CLOCKS
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_samp -period 244.37 [get_ports clk_samp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Functional mode: scan is off, the resets come through their synchronizers and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MEMORY OUTPUTS
# The memories' Liberty limits read data to 6.4e-14 pF, which is 64 fF written in
# farads (its tables end at 0.064 pF). This limit stands in for it.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $memories -filter "direction == output"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {obs_data[*] obs_valid}]

# PORT BUDGETS
# Port delays count from the mean clock arrival at each interface's registers.
source /opt/signoff/sdc.tcl

# SAMPLE INTERFACE
set outside [at_mean_arrival clk_samp]
set_input_delay {*}$outside -max 98.0 [get_ports {samp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {samp_data[*]}]
set_input_delay {*}$outside -max [expr {0.4 * 244.37}] [get_ports {rst_samp_n scan_in[18]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_samp_n scan_in[18]}]
set_output_delay {*}$outside -max [expr {0.4 * 244.37}] [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[18]}]

# REGISTER RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 16.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max 16.0 [get_ports {rst_ring_n scan_in[19]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_ring_n scan_in[19]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[19]}]

# CORE INTERFACE
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.4 [get_ports epoch_tick]
set_input_delay {*}$outside -min 0.0 [get_ports epoch_tick]
set_input_delay {*}$outside -max 4.3 [get_ports obs_ready]
set_input_delay {*}$outside -min 0.0 [get_ports obs_ready]
set_output_delay {*}$outside -max 4.3 [get_ports {obs_data[*] obs_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {obs_data[*] obs_valid}]

# Scan ports of the partitions' chains and the top's two core chains
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_in [format {scan_in[%d]} $bit]
  lappend core_scan_out [format {scan_out[%d]} $bit]
}
set core_inputs [get_ports [concat rst_core_n test_mode scan_en $core_scan_in]]
set_input_delay {*}$outside -max [expr {0.4 * 8.51}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * 8.51}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]

# CROSSINGS
# Gray-coded FIFO pointers, the FIFO's writer-reset flag and the bridge's request
# and acknowledge levels each enter a synchronizer of their own. Every bit must
# land within one core period, so that pointer bits are seen in their order.
set first_stages [get_pins -regexp {.*\.stage\[0\]_reg/D}]
set_max_delay 8.51 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# A FIFO entry is read in the core domain only after the write pointer that covers
# it has passed its synchronizer, so the entry has been held for two core cycles.
set fifo_entries [get_pins -regexp {u_sample_fifo\.entry\[\d+\]_reg/CLK}]
set_max_delay 8.51 -ignore_clock_latency -from $fifo_entries -to [all_registers -clock clk_core -data_pins]
set_false_path -hold -from $fifo_entries -to [all_registers -clock clk_core -data_pins]

# The bridge's request words are held by the ring side while the request level
# is high, and are taken in the core domain after that level is synchronized.
set request_words [get_pins -regexp {request_(write|address\[\d+\]|wdata\[\d+\])_reg/CLK}]
set_max_delay 8.51 -ignore_clock_latency -from $request_words -to [all_registers -clock clk_core -data_pins]
set_false_path -hold -from $request_words -to [all_registers -clock clk_core -data_pins]

# The answer words are held by the core side while the acknowledge level is high,
# and are taken in the ring domain after that level is synchronized.
set answer_words [get_pins -regexp {response_(status|rdata)\[\d+\]_reg/CLK}]
set_max_delay 40.0 -ignore_clock_latency -from $answer_words -to [all_registers -clock clk_ring -data_pins]
set_false_path -hold -from $answer_words -to [all_registers -clock clk_ring -data_pins]

# The core reset also clears the sample and ring sides' synchronizers, which
# release it in their own clocks. Its assertion is asynchronous there and must
# arrive within one ring period. The bound counts from the port, whose input
# delay stands on the core tree's mean arrival (5.5 ns at the top), so a core
# period would be spent before the port.
set foreign_resets [all_registers -clock {clk_samp clk_ring}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n] -to $foreign_resets
set_false_path -hold -from [get_ports rst_core_n] -to $foreign_resets
