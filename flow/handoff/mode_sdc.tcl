source $::env(HANDOFF_SCRIPTS)/load.tcl

# PARASITICS
read_parasitics

# CONSTRAINTS
# With the tree built, at_mean_arrival names the register nearest the mean at
# every corner as the reference of each port delay.
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)/$design.$::env(HANDOFF_MODE).sdc
