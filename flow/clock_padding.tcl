# DELAY PADDING BEHIND GATES
# The tree builder balances a shallow branch by a chain of delay buffers ahead of
# whatever the branch drives, clock gates included. Ahead of a gate such a chain
# toggles every cycle, and in the first routed partition the padding ahead of the
# gates took 84% of the idle power. A chain that feeds one clock gate alone is
# moved behind it: the gate takes the chain's input, and the chain drives the gate's
# loads. The latency to every register behind the gate stays the same.
proc move_padding_behind_gates {} {
  set block [ord::get_db_block]
  set moved_gates 0
  set moved_buffers 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] && ![string match sg13g2_lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set clock [$gate findITerm CLK]
    set chain {}
    set net [$clock getNet]
    while {$net ne "NULL" && [llength [clock_sinks $net]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {![llength $chain]} {
      continue
    }

    # Chain in order from the gate back to its source.
    set source [[[lindex $chain end] findITerm A] getNet]
    set first_net [[$clock getNet] getName]
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

    # Gate onto the source, then the chain from the gate's output to its loads.
    $clock disconnect
    $clock connect $source
    set head [lindex $chain end]
    set tail [lindex $chain 0]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $output
    set chain_output [[$tail findITerm X] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain_output
    }
    set box [$gate getBBox]
    foreach buffer $chain {
      $buffer setLocation [$box xMin] [$box yMin]
    }
    incr moved_gates
    incr moved_buffers [llength $chain]
  }
  utl::info FLW 839 "Moved $moved_buffers delay buffers behind $moved_gates clock gates."
}


# GATES NEAR THEIR REGISTERS
# The tree builder leaves a gate with a single register as it is, and the placer
# can put such a gate 200 um from its register, where its weak output gave a clock
# slew of 180 ps at the typical corner against 150. Every gate that drives only
# registers, and at most two of them, is moved onto them.
proc place_lone_gates {distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] > 2 || ![llength $sinks]} {
      continue
    }
    if {[llength [lmap sink $sinks { expr {[string match sg13g2_*df* [[[[lindex $sink 0] getInst] getMaster] getName]] ? 1 : [continue]} }]] != [llength $sinks]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    set box [$gate getBBox]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $limit} {
      $gate setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 843 "Moved $moved clock gates onto their registers."
}
