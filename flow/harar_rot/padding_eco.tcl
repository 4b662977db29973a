# LATE PADDING ON THE ROUTED TREE
# The tree step pads the gated branches to the mean arrival on placement wires.
# Routing, sign-off's extraction and the clock-pin buffers of the ECO stage then
# make some branches late again. In run 030 the framer's register branch arrived
# 1.15 ns after the mean of all registers at the slow corner on sign-off's
# extraction (u_framer.block_count[1]_reg at 6.920 ns against 5.770 ns), so a path
# that it launched missed setup by 0.093 ns, and its FIFO counters, which the reset
# port reaches in shift mode, sat 1.348 ns after the mean against sign-off's
# 1.2 ns. The padding ahead of such a branch is still in place: a chain of delay
# buffers (delaybuf_*, about 0.1 ns each) and delay cells (delaycell_*, about
# 0.6 ns each), each feeding the next alone. A chain whose registers arrive on
# average more than the threshold after the mean loses the largest of its elements
# that fit in the excess less the target, so that the branch moves early as a
# whole and no other branch moves. The last element, which drives the branch, is
# kept: each element that goes leaves its driver one input pin to drive, as
# before. In a scratch run of this stage on the routed top of the call at
# 07e737d, which also took last elements, an sg13g2_buf_2 was left driving the
# branch of the sg13g2_buf_8 taken after it, and the branch's registers arrived
# 0.52 ns later than before the trim (0.10 ns of it shared by every branch
# through the trunk), where the trim had counted on 0.19 ns earlier.
source $::env(FLOW_DIR)/clock_trim.tcl

proc padding_element {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] || [string match delaycell_* [$inst getName]]}]
}

proc input_sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The element's loads move to its input net, which is routed again.
proc remove_padding_element {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [input_sinks $output] {
    $iterm disconnect
    $iterm connect $input
  }
  set ::reconnected_nets [lsearch -all -inline -not -exact $::reconnected_nets $output]
  lappend ::reconnected_nets $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Returns the number of elements taken out.
proc trim_late_padding {round threshold target} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set arrival {}
  dict for {pin corners} $latencies {
    dict set arrival [string map {\\ ""} [sta::get_full_name [$pin instance]]] [sta::time_sta_ui [dict get $corners slow]]
  }
  set times [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Chains and the registers behind each, on the arrivals from before the first
  # change.
  set chains {}
  foreach tail [$block getInsts] {
    if {![padding_element $tail]} continue
    set output [[$tail findITerm X] getNet]
    set sinks [input_sinks $output]
    if {[llength $sinks] == 1 && [padding_element [[lindex $sinks 0] getInst]]} continue
    set chain [list $tail]
    while {1} {
      set input [[[lindex $chain end] findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {[llength [input_sinks $input]] != 1 || $driver eq "NULL" || ![padding_element [$driver getInst]]} break
      lappend chain [$driver getInst]
    }
    set registers [lmap register [chain_registers $output] {
      expr {[dict exists $arrival $register] ? $register : [continue]}
    }]
    if {![llength $registers]} continue
    lappend chains [list $chain $registers]
  }

  # A chain behind a gate can sit below another chain, and both count the same
  # registers. The chains are planned from the largest register count down, and
  # each plan moves its registers' arrivals, so that a chain below one that was
  # trimmed sees what is left of the excess.
  set plans {}
  foreach item [lsort -decreasing -command {apply {{a b} {
      expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $chains] {
    lassign $item chain registers
    set late [lmap register $registers { dict get $arrival $register }]
    set excess [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $mean}]
    if {$excess <= $threshold} continue

    set delays {}
    foreach element [lrange $chain 1 end] {
      if {[catch {expr {[pin_arrival [$element getName]/X slow] - [pin_arrival [$element getName]/A slow]}} delay]} {
        utl::warn FLW 891 "Padding element [$element getName] has no clock arrival; its chain is left as it is."
        set delays {}
        break
      }
      lappend delays [list $element $delay]
    }
    set remaining [expr {$excess - $target}]
    set picked {}
    set taken 0.0
    foreach pair [lsort -real -decreasing -index 1 $delays] {
      lassign $pair element delay
      if {$delay <= $remaining} {
        lappend picked $element
        set remaining [expr {$remaining - $delay}]
        set taken [expr {$taken + $delay}]
      }
    }
    if {![llength $picked]} continue
    foreach register $registers {
      dict set arrival $register [expr {[dict get $arrival $register] - $taken}]
    }
    lappend plans [list $picked $taken [[[lindex $chain 0] findITerm X] getNet] [llength $registers] $excess]
  }

  set removed 0
  foreach plan $plans {
    lassign $plan picked taken net count excess
    set name [$net getName]
    foreach element $picked { remove_padding_element $element }
    incr removed [llength $picked]
    utl::info FLW 890 [format "Round %d took %d padding elements (%.3f ns) out of the chain ahead of %s, whose %d registers arrived %.3f ns after the mean (%.3f ns)." \
      $round [llength $picked] $taken $name $count $excess $mean]
  }
  return $removed
}
