# SHIFT CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Shift mode: every flop takes its scan input, the clock gates are forced open and
# the reset comes straight from the port.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# MEMORY OUTPUTS
# The memories' Liberty limits read data to 6.4e-14 pF, which is 64 fF written in
# farads (its tables end at 0.064 pF). This limit stands in for it.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $memories -filter "direction == output"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# 40% of the shift period on each side, as at the chip's scan ports.
source /opt/signoff/sdc.tcl
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
