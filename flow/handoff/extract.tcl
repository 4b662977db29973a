source $::env(HANDOFF_SCRIPTS)/load.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl

# SIGN-OFF EXTRACTION
# extract_signoff writes 6_eco_CORNER.spef into OBJECTS_DIR.
extract_signoff [ord::get_db_block] {slow 1.12 typ 1.0 fast 0.88}
foreach corner {slow typ fast} {
  file rename -force $::env(OBJECTS_DIR)/6_eco_$corner.spef $::env(HANDOFF_OUT)/${design}_$corner.spef
}
