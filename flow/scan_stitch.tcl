source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# CLOCK ROOTS
# Each flop's clock is traced back through gates, buffers and inverters to its
# port, so that no chain mixes clocks.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set root $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# RUNS
# A flop whose output feeds only the data input of one other flop stays right in
# front of it. Synchronizer stages then shift in their own order, and no chain can
# end on a first stage.
set next {}
set previous {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $root $follower] \
      && [dict get $root $follower] eq [dict get $root $inst] && ![dict exists $previous $follower]} {
    dict set next $inst $follower
    dict set previous $follower $inst
  }
}
set runs {}
set taken {}
foreach inst $flops {
  if {[dict exists $previous $inst] || [dict exists $taken $inst]} {
    continue
  }
  set run {}
  for {set member $inst} {$member ne "" && ![dict exists $taken $member]} {} {
    lappend run $member
    dict set taken $member 1
    set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
  }
  lappend runs $run
}
foreach inst $flops {
  if {![dict exists $taken $inst]} {
    lappend runs [list $inst]
  }
}

# ORDER
# Runs are ordered along horizontal strips, west to east and back, and each
# clock's order is cut into chains of equal length.
set strip [expr {round([dict get $plan chain_strip] * 1000)}]
set keyed {}
foreach run $runs {
  lassign [[lindex $run end] getLocation] x y
  set row [expr {$y / $strip}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $run]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

set chains [dict get $plan scan_chains]
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tcl w]
foreach clock [lsort -unique [lmap chain $chains { dict get $chain clock }]] {
  set clock_chains [lmap chain $chains { expr {[dict get $chain clock] eq $clock ? $chain : [continue]} }]
  set clock_runs [lmap entry $keyed { expr {[dict get $root [lindex $entry 2 0]] eq $clock ? [lindex $entry 2] : [continue]} }]
  set total 0
  foreach run $clock_runs {
    incr total [llength $run]
  }
  set quota [expr {double($total) / [llength $clock_chains]}]

  set placed 0
  set position 0
  set last [expr {[llength $clock_chains] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set chain [lindex $clock_chains $index]
    set members {}
    set limit [expr {round($quota * ($index + 1))}]
    while {$position < [llength $clock_runs] && ($placed < $limit || $index == $last)} {
      set run [lindex $clock_runs $position]
      lappend members {*}$run
      incr placed [llength $run]
      incr position
    }

    # STITCH
    # Each scan-in port drives its chain through a buffer of its own.
    set input [$block findBTerm [dict get $chain in]]
    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [dict get $chain in]]
      $input connect $port_net
    }
    set port_name [string trim [regsub -all {[^A-Za-z0-9]+} [dict get $chain in] _] _]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${port_name}_buffer]
    set shift_net [odb::dbNet_create $block ${port_name}_chain]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $shift_net
    set pin [$input getBBox]
    $port_buffer setLocation [expr {max([[$block getCoreArea] xMin], min([$pin xMin], [[$block getCoreArea] xMax] - 2000))}] \
      [expr {max([[$block getCoreArea] yMin], min([$pin yMin], [[$block getCoreArea] yMax] - 4000))}]
    $port_buffer setPlacementStatus PLACED
    foreach member $members {
      [$member findITerm SCD] connect $shift_net
      set shift_net [[$member findITerm Q] getNet]
    }
    # The last flop's output also feeds logic, so the port gets a buffer of its own.
    set output [$block findBTerm [dict get $chain out]]
    set old_net [$output getNet]
    $output disconnect
    set port_name [string trim [regsub -all {[^A-Za-z0-9]+} [dict get $chain out] _] _]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${port_name}_buffer]
    set port_net [odb::dbNet_create $block ${port_name}_port]
    [$port_buffer findITerm A] connect $shift_net
    [$port_buffer findITerm X] connect $port_net
    $output connect $port_net
    set pin [$output getBBox]
    $port_buffer setLocation [expr {max([[$block getCoreArea] xMin], min([$pin xMin], [[$block getCoreArea] xMax] - 2000))}] \
      [expr {max([[$block getCoreArea] yMin], min([$pin yMin], [[$block getCoreArea] yMax] - 4000))}]
    $port_buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 0} {
        set driver [$old_net getFirstOutput]
        if {$driver ne "NULL" && [string match {sg13g2_[bt][ui][fe]*} [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts $summary [format "%-14s %-14s %-10s %6d  %s .. %s" [dict get $chain in] [dict get $chain out] \
      $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $listing "set scan_chain([dict get $chain in]) {"
    foreach member $members {
      puts $listing "  [list [$member getName]]"
    }
    puts $listing "}"
  }
  if {$placed != $total} {
    utl::error FLW 820 "Stitched $placed of the $total flops on $clock."
  }
}
close $summary
close $listing

set unclocked [lmap inst $flops { expr {[dict get $root $inst] ni [lmap chain $chains { dict get $chain clock }] ? [$inst getName] : [continue]} }]
if {[llength $unclocked]} {
  utl::error FLW 821 "[llength $unclocked] scan flops have no chain for their clock, such as [lindex $unclocked 0]."
}
utl::info FLW 822 "Stitched [llength $flops] scan flops into [llength $chains] chains."
