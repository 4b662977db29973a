# PARTITION AND MEMORY DIODES
source $::env(FLOW_DIR)/diodes.tcl
set block [ord::get_db_block]
set diodes [place_block_diodes $block block_diode]
detailed_placement
check_placement
remove_far_diodes $diodes
