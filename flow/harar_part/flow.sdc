source $::env(PROJECT_ROOT)/constraints/harar_part.func.sdc

# SCAN ENABLE
# The flow also times the shift paths at the functional clock, so that hold repair
# covers the chains. The enable itself changes only between shift and capture,
# under a 40 ns shift clock, so its own paths get four core cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
