# TIE CELLS
# Every flop of the kit has a reset pin, so each register without a reset needs a
# constant there, and the floorplan step gives every constant pin its own tie cell
# (about 5,500 in a partition). Once the placement is known, neighbouring pins share
# one tie cell, at most 8 to a cell as the fanout limit allows, and the rest go.
# With by_pin set, pins are ordered by their own position rather than by their
# cell's corner. That matters for memories, whose tied pins spread along a 300 um
# edge and all share the macro's corner.
proc pin_position {iterm by_pin} {
  if {$by_pin} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [[$iterm getInst] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc share_tie_cells {limit {by_pin 0}} {
  set block [ord::get_db_block]
  set removed 0
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend ties $inst
      }
    }

    # Pins in bands one row pair high, read in serpentine order.
    set band [expr {2 * 3780}]
    set loads {}
    foreach tie $ties {
      set net [[lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [pin_position $iterm $by_pin] pin_x pin_y
        set row [expr {$pin_y / $band}]
        set x [expr {$row % 2 ? -$pin_x : $pin_x}]
        lappend loads [list $row $x $iterm $tie]
      }
    }
    # lsort is stable, so the second sort keeps the order within a band.
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]

    # The first tie of each group drives the whole group from the group's centre.
    set keep {}
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set tie [lindex $group 0 3]
      set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
      set net [$output getNet]
      set xs {}
      set ys {}
      foreach load $group {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [pin_position $iterm $by_pin] pin_x pin_y
        lappend xs $pin_x
        lappend ys $pin_y
      }
      $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      dict set keep $tie 1
    }

    foreach tie $ties {
      if {[dict exists $keep $tie]} {
        continue
      }
      set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
      set net [$output getNet]
      odb::dbInst_destroy $tie
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  utl::info FLW 837 "Removed $removed tie cells; each remaining one drives at most $limit pins."
}
