# PADDING TRIM
# The tree builder pads whole branches to the deepest one, and some come out far
# later than the mean: in the first routed partitions the ungated port and
# register-port flops sat 0.55 ns after it, against the sign-off window of 0.5 ns
# for registers on port paths. Each chain of delay buffers whose registers arrive,
# on average, more than the threshold after the mean of all registers at the slow
# corner loses enough buffers to bring that average back to the mean. Only chains
# that feed nothing else are trimmed, so no other branch moves.
proc chain_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend registers [string map {\\ ""} [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

proc pin_arrival {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $corner]]
}

proc trim_padding {corner threshold} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set arrival {}
  dict for {pin corners} $latencies {
    dict set arrival [string map {\\ ""} [sta::get_full_name [$pin instance]]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  set times [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Chain tails: delay buffers whose output does not feed another delay buffer alone.
  set removed 0
  set chains 0
  foreach tail [$block getInsts] {
    if {![string match delaybuf_* [$tail getName]]} {
      continue
    }
    set output [[$tail findITerm X] getNet]
    set sinks [clock_sinks $output]
    if {[llength $sinks] == 1 && [string match delaybuf_* [[[lindex $sinks 0 0] getInst] getName]]} {
      continue
    }

    # Back up the chain while each buffer feeds the next one alone.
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
    if {[llength $chain] < 2} {
      continue
    }

    set late {}
    foreach register [chain_registers $output] {
      if {[dict exists $arrival $register]} {
        lappend late [dict get $arrival $register]
      }
    }
    if {![llength $late]} {
      continue
    }
    set excess [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $mean}]
    if {$excess <= $threshold} {
      continue
    }

    # Delay of one buffer in this chain, from the arrivals at its two ends.
    set head [lindex $chain end]
    set span [expr {[pin_arrival [$tail getName]/X $corner] - [pin_arrival [$head getName]/A $corner]}]
    set step [expr {$span / [llength $chain]}]
    set count [expr {min([llength $chain] - 1, int($excess / $step))}]
    if {$count < 1} {
      continue
    }

    # The head buffers go, and the first kept buffer takes the chain's input.
    set source [[$head findITerm A] getNet]
    foreach buffer [lrange $chain end-[expr {$count - 1}] end] {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    [[lindex $chain end-$count] findITerm A] connect $source
    incr removed $count
    incr chains
  }
  utl::info FLW 841 [format "Removed %d delay buffers from %d late chains (mean %.3f ns at %s)." $removed $chains $mean $corner]
}
