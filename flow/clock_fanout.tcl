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

# CLOCK SPREAD
# The tree builder can leave registers far apart on one net: in the first routed top
# a leaf of the framer held six registers at the east end of the band and one 970 um
# west of them, and its clock slew at the typical corner came out at 342 ps against
# 150. A driver whose registers spread further than the diameter (width plus height
# of their box) is cloned like an overloaded one, one clone to each group, so no
# register gains a level.
proc spread {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_spread {sinks diameter} {
  if {[llength $sinks] < 2 || [spread $sinks] <= $diameter} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]

  # Cut at the widest gap along the axis.
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_spread [lrange $sorted 0 [expr {$cut - 1}]] $diameter] \
    [split_spread [lrange $sorted $cut end] $diameter]]
}

proc repair_clock_spread {diameter} {
  set block [ord::get_db_block]
  set limit [expr {$diameter * [$block getDbUnitsPerMicron]}]
  set clones 0
  set nets 0
  foreach output [clock_drivers $block] {
    set sinks [clock_sinks [$output getNet]]
    set registers [lmap sink $sinks {
      set master [[[[lindex $sink 0] getInst] getMaster] getName]
      expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] ? $sink : [continue]}
    }]
    if {[llength $registers] < 2 || [spread $registers] <= $limit} {
      continue
    }
    set groups [split_spread $sinks $limit]
    foreach group [lrange $groups 1 end] {
      clone_clock_driver $block $output $group clock_spread_$clones
      incr clones
    }
    incr nets
  }
  global_connect
  utl::info FLW 849 "Cloned $clones clock drivers on $nets nets whose sinks spread over $diameter um."
  return $clones
}

# One clone of a clock driver for a group of its sinks, with the driver's inputs.
proc clone_clock_driver {block driver_output group name} {
  set driver [$driver_output getInst]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$driver_output getMTerm] getName]] connect $clone_net

  # A clock gate is too weak to drive several buffers, so a buffer alone behind
  # a gate is cloned together with its gate.
  set input [$clone findITerm A]
  if {$input ne "NULL"} {
    set gate_output [[$input getNet] getFirstOutput]
    if {[llength [clock_sinks [$input getNet]]] == 2 && $gate_output ne "NULL"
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
      $input disconnect
      $input connect $gate_net
      set box [$gate getBBox]
      $gate_clone setLocation [$box xMin] [$box yMin]
      $gate_clone setPlacementStatus PLACED
    }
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
  return $clone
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
      set groups [split_sinks $sinks $limit]

      # The driver keeps the first group.
      foreach group [lrange $groups 1 end] {
        clone_clock_driver $block $output $group clock_clone_$clones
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
