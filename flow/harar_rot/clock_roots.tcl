# REGISTER ROOT
# The tree builder treats the partitions' clock pins and the clock gates alike as
# macro sinks, and pads each branch to the partitions' insertion delay on its own
# (646 delay buffers in the first trial). One buffer in the band takes every
# register and clock gate of the core clock, so the partitions and this buffer are
# the only sinks of the root, and the padding becomes one chain in front of it.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_register_root]
set net [odb::dbNet_create $block clock_register_net]
$net setSigType CLOCK
set loads [lmap iterm [$root getITerms] {
  expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
}]
set xs {}
set ys {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
  $iterm disconnect
  $iterm connect $net
}
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $net
$buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
$buffer setPlacementStatus PLACED
global_connect
utl::info FLW 844 "The register root takes [llength $xs] clock pins of clk_core."

# MEMORY CLOCK PINS
# The memories have no insertion delay, and on the partitions' tree they would be
# clocked about 4 ns ahead of their own flops. Their clock pins leave the net here,
# and clock_tree.tcl hangs them on the register tree once it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::memory_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 845 "Took [llength $::memory_clock_pins] memory clock pins off the tree."
