source $::env(PROJECT_ROOT)/constraints/harar_part.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clock, so that hold repair
# covers the chains. The enable is free here and changes only between shift and
# capture, so it is given the whole period for its tree to every scan flop.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 0.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
