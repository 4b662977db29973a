# MEMORY TAPS ON THE FINAL TREE
# The shared steps move and trim the padding after the memories' taps are chosen.
# In the build at 78d7be1 they left hist0's clock 1.28 ns after its target and
# hist2's and hist3's 2.4 ns before it, and hist0's read data missed setup by
# 0.595 ns after the tree step. Each memory's buffer is fed again from the ungated
# tree net nearby whose final arrival comes closest to the lead, searched up to
# 600 um away while the nearest ones miss it by more than 0.25 ns.
set target [expr {[mean_clock_arrival clk_core slow] - $lead - $tap_delay}]
set taps [tree_taps]
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match memory_clock_* [$buffer getName]]} continue
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set old_arrival [slow_arrival $old_net]
  lassign [$buffer getLocation] x y
  lassign [nearest_tap $taps $x $y $target 0.25] miss net arrival distance
  if {abs($old_arrival - $target) <= $miss || $net eq $old_net} continue
  $input disconnect
  $input connect $net
  set taps [lmap tap $taps { expr {[lindex $tap 0] eq $net ? [lreplace $tap 2 2 [expr {[lindex $tap 2] + 1}]] : $tap} }]
  utl::info FLW 889 [format "%s is fed again from %s at %.3f ns, %.0f um away, in place of %s at %.3f ns (target %.3f ns)." \
    [$buffer getName] [$net getName] $arrival [ord::dbu_to_microns $distance] [$old_net getName] $old_arrival $target]
}
estimate_parasitics -placement
