source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/clock_padding.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl

# TREE SHAPE
move_padding_behind_gates
place_lone_gates 30
if {[info exists ::env(CLOCK_SPREAD)]} {
  repair_clock_spread $::env(CLOCK_SPREAD)
}
repair_clock_fanout 8
detailed_placement

# BUFFER SIZES
if {[info exists ::env(CLOCK_SIZED_PORTS)]} {
  estimate_parasitics -placement
  size_clock_buffers $::env(CLOCK_SIZED_PORTS) slow {0.025 sg13g2_buf_2 0.060 sg13g2_buf_4}
  detailed_placement
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/flow.sdc
set_propagated_clock [all_clocks]

# MEMORY HOLD MARGIN
# The memories' data inputs lost 0.17 ns of hold between global route and sign-off
# in the first routed partition, more than any other endpoint. Their clock pins get
# that much more hold uncertainty in the flow alone, so that repair leaves the room
# there without padding every other path.
set memory_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
if {[llength $memory_clocks]} {
  set_clock_uncertainty -hold 0.25 $memory_clocks
}
estimate_parasitics -placement

# LATE BRANCHES
trim_padding slow 0.15
estimate_parasitics -placement

# DELAY CELLS
# After the trim, which walks chains of delay buffers only.
swap_padding_for_delay_cells sg13g2_dlygate4sd3_1 0.62 slow
detailed_placement
estimate_parasitics -placement

# LEVEL STEP
# A level can act on the final tree ahead of timing repair.
if {[info exists ::env(CLOCK_FINAL_TREE_TCL)]} {
  source $::env(CLOCK_FINAL_TREE_TCL)
}
report_stage_timing clock_tree
report_corner_timing clock_tree
report_clock_tree clock_tree

# TIMING REPAIR
# The memories need about 0.93 ns of hold at the slow corner, so most of the hold
# buffers land on their inputs.
repair_timing_helper

# REBUFFER CHAINS
# Setup repair can string dozens of single buffers on a side path and then fail on
# it (once 40 in a row on the path into mbist_allowed_q). Every buffer in such a
# chain is taken out, and setup is repaired again without new buffer chains. An
# empty list would strip every buffer, the tree included, so it is guarded.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])
      || ($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "sizeup,swap,buffer"
  repair_timing_helper -hold
}
utl::info FLW 835 "Removed [llength $chained] buffers in rebuffer chains."
detailed_placement
check_placement
estimate_parasitics -placement

report_stage_timing cts
report_corner_timing cts
report_clock_tree cts
report_utilization cts
