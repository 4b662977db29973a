source $::env(FLOW_DIR)/clock_report.tcl

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
