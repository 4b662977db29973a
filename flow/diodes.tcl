# DIODES AT HARD BLOCKS
# The router's antenna check sees neither the wire inside a memory or a partition
# nor where a partition's own driver joins a net, so it passes nets whose gates
# break the rule once the blocks are read flat from the GDS. Every input pin of a
# memory or partition, and every gate that a partition output drives, gets a diode
# beside it unless a diode or a driver already stands within reach of the pin.
# Memory outputs need none: their drivers join on the pin's own Metal2.
# The repairs after each placement of diodes insert cells on these nets, so the
# stages call this again before each of their routes. Returns the new diodes.
# After each legalization the diodes that landed out of reach are taken out.

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc is_memory {master} {
  string match RM_IHPSG13_* [$master getName]
}

# A diode or a standard-cell driver on the net within reach of the point.
proc guarded_pin {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![is_diode $inst] && ![$iterm isOutputSignal]} continue
    lassign [pin_point $iterm] px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Just outside the edge of the block nearest the pin.
proc outside_block {inst x y diode} {
  set box [$inst getBBox]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { return [list [expr {[$box xMin] - $width}] $y] }
    1 { return [list [$box xMax] $y] }
    2 { return [list $x [expr {[$box yMin] - $height}]] }
    3 { return [list $x [$box yMax]] }
  }
}

proc place_block_diodes {block prefix {reach_um 10.0}} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $reach_um]
  set core [$block getCoreArea]
  set added {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set targets {}
    set partition_driven 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock]} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal] && ![is_memory $master]} {
        set partition_driven 1
      }
    }
    if {$partition_driven} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_diode $inst] || ![$iterm isInputSignal]} continue
        lappend targets $iterm
      }
    }
    foreach iterm $targets {
      lassign [pin_point $iterm] x y
      if {[guarded_pin $net $x $y $reach]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [outside_block $inst $x $y $diode] x y
      }
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode getHeight]))}]
      while {[$block findInst ${prefix}_$count] ne "NULL"} { incr count }
      set new [odb::dbInst_create $block $diode ${prefix}_$count]
      [$new findITerm A] connect $net
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      lappend added $new
      incr count
    }
  }
  global_connect
  utl::info FLW 901 "Placed [llength $added] diodes beside memory and partition pins ($prefix)."
  return $added
}

# A diode that legalization put more than twice the reach from every pin that it
# serves is taken out again: there was no room beside the pin, and each later call
# would give the pin one more diode that lands as far, crowding the cells around
# it. Returns the nets of the removed diodes; a net with a wire to a removed diode
# must be routed again.
proc remove_far_diodes {diodes {reach_um 10.0}} {
  set reach [ord::microns_to_dbu $reach_um]
  set nets {}
  set removed 0
  foreach inst $diodes {
    set net [[$inst findITerm A] getNet]
    set near 0
    if {$net ne "NULL"} {
      lassign [pin_point [$inst findITerm A]] x y
      foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]] || ![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] px py
        if {abs($px - $x) + abs($py - $y) <= 2 * $reach} {
          set near 1
          break
        }
      }
    }
    if {$near} continue
    if {$net ne "NULL"} { lappend nets $net }
    odb::dbInst_destroy $inst
    incr removed
  }
  utl::info FLW 902 "Removed $removed of [llength $diodes] diodes that stood more than [expr {2 * $reach_um}] um from every input on their net."
  return [lsort -unique $nets]
}

# The instances of a list of names that still exist.
proc existing_instances {block names} {
  return [lmap name $names {
    set inst [$block findInst $name]
    expr {$inst eq "NULL" ? [continue] : $inst}
  }]
}

# Every diode of the block.
proc all_diodes {block} {
  return [lmap inst [$block getInsts] { expr {[is_diode $inst] ? $inst : [continue]} }]
}
