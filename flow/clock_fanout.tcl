# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too, but the tree builder clusters
# only the leaves, and a gate with a few dozen registers gets one buffer for all of
# them. A clock driver with more than 8 sinks is cloned instead of buffered, so that
# no branch gains a level and the tree keeps its balance. Each clone takes the same
# inputs and drives one group of at most 8 sinks, grouped by location. A clone adds a
# load to the net above, which is then repaired the same way.
proc clock_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]
        && ![string match clock_clone_* $name] && ![string match sg13g2_slgcp* $master]
        && ![string match sg13g2_lgcp* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend drivers $iterm
      }
    }
  }
  return $drivers
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]

  # Cut at a multiple of the limit, so that the groups come out as full as possible.
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set cut [expr {$limit * int(ceil($groups / 2.0))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

proc repair_clock_fanout {limit} {
  set block [ord::get_db_block]
  set clones 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach output [clock_drivers $block] {
      set net [$output getNet]
      set sinks [clock_sinks $net]
      if {[llength $sinks] <= $limit} {
        continue
      }
      set driver [$output getInst]
      set groups [split_sinks $sinks $limit]

      # The driver keeps the first group.
      foreach group [lrange $groups 1 end] {
        set name clock_clone_$clones
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$clone findITerm [[$output getMTerm] getName]] connect $clone_net

        # A clock gate is too weak to drive several buffers, so a buffer alone behind
        # a gate is cloned together with its gate.
        set input [[$clone findITerm A] getNet]
        set gate_output [$input getFirstOutput]
        if {[llength [clock_sinks $input]] == 2 && $gate_output ne "NULL"
            && [string match sg13g2_*lgcp* [[[$gate_output getInst] getMaster] getName]]} {
          set gate [$gate_output getInst]
          set gate_clone [odb::dbInst_create $block [$gate getMaster] ${name}_gate]
          set gate_net [odb::dbNet_create $block ${name}_gate_net]
          $gate_net setSigType CLOCK
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              [$gate_clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
          }
          [$gate_clone findITerm GCLK] connect $gate_net
          [$clone findITerm A] disconnect
          [$clone findITerm A] connect $gate_net
          set box [$gate getBBox]
          $gate_clone setLocation [$box xMin] [$box yMin]
          $gate_clone setPlacementStatus PLACED
        }
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      set changed 1
    }
  }
  global_connect

  # A clock port that drives more than the limit is left over for the caller.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK" && [llength [clock_sinks $net]] > $limit} {
      utl::warn FLW 838 "Clock port [$bterm getName] drives [llength [clock_sinks $net]] sinks."
    }
  }
  utl::info FLW 836 "Cloned $clones clock drivers to hold every clock net to $limit sinks."
  return $clones
}
