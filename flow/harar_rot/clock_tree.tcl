source $::env(FLOW_DIR)/clock_report.tcl

# MEMORY CLOCKS
# Each memory hangs on the ungated part of the register tree, behind a buffer of its
# own at its clock pins. Its read data need 6.4 to 6.6 ns at the slow corner and its
# inputs up to 1.4 ns of hold, while the paths into it have several nanoseconds to
# spare, so it is clocked ahead of the registers around it: the tap is the tree net
# nearby whose arrival comes closest to that lead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ungated tree below a net: its buffers and, once the padding holds them,
# delay cells.
proc tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc slow_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_core slow]} {
    return 0.0
  }
  return [sta::time_sta_ui [dict get $arrivals clk_core slow]]
}

set block [ord::get_db_block]
set lead 1.0                                                      ;# ns at the slow corner
set tap_delay 0.15                                                ;# ns through the memory's own buffer
set target [expr {[mean_clock_arrival clk_core slow] - $lead - $tap_delay}]
# Ungated tree nets with room for another load, as {net arrival loads}.
proc tree_taps {} {
  set taps {}
  foreach net [tree_nets [[[ord::get_db_block] findBTerm clk_core] getNet]] {
    if {[string match memory_clock_net_* [$net getName]]} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads < 8 && [$net getFirstOutput] ne "NULL"} {
      lappend taps [list $net [slow_arrival $net] $loads]
    }
  }
  return $taps
}

# The tap whose arrival comes closest to the target, as {miss net arrival
# distance}, within 300 um of (x, y), or further out while none is found or the
# best misses by more than the tolerance (up to 600 um then).
proc nearest_tap {taps x y target tolerance} {
  set best {}
  set radius 300000
  while {1} {
    set best {}
    foreach tap $taps {
      lassign $tap net arrival loads
      set distance inf
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found ox oy
        set distance [expr {min($distance, abs($ox - $x) + abs($oy - $y))}]
      }
      if {$distance <= $radius && $loads < 8} {
        lappend best [list [expr {abs($arrival - $target)}] $net $arrival $distance]
      }
    }
    set best [lsort -real -index 0 $best]
    if {[llength $best] && ([lindex $best 0 0] <= $tolerance || $radius >= 600000)} break
    set radius [expr {2 * $radius}]
  }
  return [lindex $best 0]
}

set taps [tree_taps]

set memories {}
foreach iterm $::memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set box [[[lindex $iterms 0] getInst] getBBox]
  set side [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  lassign [nearest_tap $taps $x $y $target inf] miss net arrival distance
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] memory_clock_$index]
  set output [odb::dbNet_create $block memory_clock_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation $x [expr {$y + $side * 5000}]
  $buffer setPlacementStatus PLACED
  set taps [lmap tap $taps { expr {[lindex $tap 0] eq $net ? [lreplace $tap 2 2 [expr {[lindex $tap 2] + 1}]] : $tap} }]
  utl::info FLW 846 [format "%s taps %s at %.3f ns, %.0f um away (target %.3f ns)." \
    $name [$net getName] $arrival [ord::dbu_to_microns $distance] $target]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# SHARED STEPS
source $::env(FLOW_DIR)/clock_tree.tcl

# REBUFFER CHAINS, TOP
# The repair after the shared step's removal can string a new chain. In run 024 it
# put 48 rebuffers on the code-rate adder into coef_din (-0.305 ns after the tree,
# -1.04 ns at global route, where repair cannot take it out). Chains are removed
# until none is left, and the last repair only sizes and swaps cells.
proc rebuffer_chains {} {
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
  return $chained
}

for {set round 1} {$round <= 3} {incr round} {
  set chained [rebuffer_chains]
  utl::info FLW 887 "Round $round: [llength $chained] buffers in rebuffer chains."
  if {![llength $chained]} {
    break
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence [expr {$round < 3 ? "sizeup,swap,buffer" : "sizeup,swap"}]
  repair_timing_helper -hold
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

report_stage_timing cts
report_corner_timing cts
