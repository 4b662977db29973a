# CLOCK BUFFER SIZES
# The tree builder drives every branch with sg13g2_buf_8 whatever its load, and most
# branches drive a few sinks nearby or the next buffer of a padding chain. In the top
# of run 022 the ungated tree was 169 such buffers, 1.38 mW inside the cells in idle.
# Each buffer of the ungated tree on a light load takes the smallest size that drives
# it, before the trim and the timing repair, which then see the tree as it stays.
# Branches behind a clock gate keep their size: they run only with their unit, and a
# trial in the partition that resized them too moved its mean latency from 3.2 to
# 4.1 ns. The limits are loads at the slow corner from the placement's parasitics,
# in pF.
proc ungated_clock_buffers {port_names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $port_names {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || (![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master])} {
        continue
      }
      lappend buffers $inst
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $buffers
}

proc size_clock_buffers {ports corner limits} {
  array set keys [list -corner $corner]
  set scene [sta::parse_scene keys]
  set counts {}
  set unknown 0
  foreach inst [ungated_clock_buffers $ports] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/X]]
    if {$net eq "" || $net eq "NULL"} {
      incr unknown
      continue
    }
    set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
    foreach {limit master} $limits {
      if {$load < $limit} {
        replace_cell [get_cells $name] $master
        dict incr counts $master
        break
      }
    }
  }
  if {$unknown} {
    utl::warn FLW 885 "$unknown buffers of the ungated clock tree have no timing net and keep their size."
  }
  dict for {master count} $counts {
    utl::info FLW 882 "Resized $count buffers of the ungated clock tree to $master."
  }
}
