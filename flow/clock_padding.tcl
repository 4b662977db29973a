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


# DELAY CELLS IN PADDING
# The tree builder pads with its smallest listed buffer, and a buf_8 driving the
# next one adds about 0.1 ns at the slow corner. The padding that matches the
# partitions' insertion delay came out as 230 buffers ahead of the top's register
# root, 3.2 mW in every workload. A delay cell (dlygate4sd3, about 0.6 ns) scales
# with the corners as a buf_8 does (2.3 from slow to fast for both), so every
# chain long enough to hold one gives up its head buffers for delay cells of the
# same total delay. The tail buffer stays and drives the chain's loads. The delay
# cells stand together at the first kept buffer, because a delay cell's weak
# output on the wire between two removed buffers came out 0.5 ns slower.
proc delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach tail [$block getInsts] {
    if {![string match delaybuf_* [$tail getName]]} {
      continue
    }
    set sinks [clock_sinks [[$tail findITerm X] getNet]]
    if {[llength $sinks] == 1 && [string match delaybuf_* [[[lindex $sinks 0 0] getInst] getName]]} {
      continue
    }
    set chain [list $tail]
    while {1} {
      set input [[[lindex $chain end] findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {[llength [clock_sinks $input]] != 1 || $driver eq "NULL"
          || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      lappend chain [$driver getInst]
    }
    lappend chains $chain
  }
  return $chains
}

proc swap_padding_for_delay_cells {master_name cell_delay corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  set removed 0
  set inserted 0
  set index 0
  set untimed 0

  # Head to tail, and the delay of the buffers ahead of the tail, all measured
  # before the first change.
  sta::worst_slack_cmd max
  set spans {}
  foreach chain [delay_chains] {
    set chain [lreverse $chain]
    if {[llength $chain] < 2} {
      continue
    }
    if {[catch {expr {[pin_arrival [[lindex $chain end] getName]/A $corner]
                      - [pin_arrival [[lindex $chain 0] getName]/A $corner]}} span]} {
      incr untimed
      continue
    }
    lappend spans [list $chain $span]
  }
  if {$untimed} {
    utl::warn FLW 848 "$untimed delay chains have no clock arrival and keep their buffers."
  }

  foreach item $spans {
    lassign $item chain span
    set tail [lindex $chain end]
    set head [lindex $chain 0]
    set step [expr {$span / max(1, [llength $chain] - 1)}]
    set cells [expr {int($span / $cell_delay)}]
    if {$cells < 1} {
      continue
    }
    set kept [expr {min([llength $chain] - 1, max(0, round(($span - $cells * $cell_delay) / $step)))}]
    set dropped [lrange $chain 0 end-[expr {$kept + 1}]]

    # Delay cells from the chain's input to the first kept buffer.
    set net [[$head findITerm A] getNet]
    set next [lindex $chain [llength $dropped]]
    if {![llength $dropped]} {
      continue
    }
    foreach buffer $dropped {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne [[$next findITerm A] getNet]} {
        odb::dbNet_destroy $output
      }
    }
    set last_output [[$next findITerm A] getNet]
    for {set i 0} {$i < $cells} {incr i} {
      set cell [odb::dbInst_create $block $master delaycell_$index]
      [$cell findITerm A] connect $net
      if {$i == $cells - 1} {
        set net $last_output
      } else {
        set net [odb::dbNet_create $block delaycell_net_$index]
        $net setSigType CLOCK
      }
      [$cell findITerm X] connect $net
      $cell setLocation [[$next getBBox] xMin] [[$next getBBox] yMin]
      $cell setPlacementStatus PLACED
      incr index
    }
    incr swapped
    incr removed [llength $dropped]
    incr inserted $cells
  }
  global_connect
  utl::info FLW 847 "Replaced $removed delay buffers in $swapped chains by $inserted delay cells."
}
