set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# PORT REGISTERS
# Registers that launch into or capture from a far-side load of a boundary net,
# on either side of the edge.
# Test enables held by case analysis and the reset tree, which reaches every
# register of a partition, are left out.
proc data_endpoint {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set data 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set data 1
    }
  }
  $edges finish
  return $data
}

set boundary_loads {}
set handle [open $::env(FLAT_BOUNDARY)]
while {[gets $handle line] >= 0} {
  set pin [sta::find_pin [lindex [split $line \t] 2]]
  if {$pin ne "NULL" && ![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend boundary_loads $pin
  }
}
close $handle
set port_registers {}
if {[llength $boundary_loads]} {
  foreach pin [sta::find_fanin_pins $boundary_loads 1 1 0 0 0 0] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [sta::find_fanout_pins $boundary_loads 1 1 0 0 0 0] {
    if {![$pin is_top_level_port] && [data_endpoint $pin]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
puts "boundary loads switching: [llength $boundary_loads], port registers: [dict size $port_registers]"

# CLOCK PINS
# Each pin's latency is the midpoint of its early and late arrival of a rising
# edge, less the arrival of that edge at the clock's source.
proc latency {vertex side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {(\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
    return {}
  }
  set start [$path start_path]
  return [list $clock [expr {([$path arrival] - [$start arrival]) * 1e9}]]
}

set table [open $out/clock_pins.tsv w]
puts $table "pin\tclock\tlevel\tgroups\tearly_ns\tlate_ns\tlatency_ns\tslew_ns"
set members {}
set unclocked {}
set latencies_of {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set vertex [lindex [$pin vertices] 0]
  set early [latency $vertex min]
  set late [latency $vertex max]
  if {![llength $early] || ![llength $late]} {
    lappend unclocked $name
    continue
  }
  set clock [lindex $late 0]
  set value [expr {([lindex $early 1] + [lindex $late 1]) / 2}]
  set slew [get_property $pin slew_max_rise]
  set where [level $pin]
  set groups [list chip $where]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    lappend groups sram
  } elseif {[dict exists $port_registers [get_full_name $inst]]} {
    lappend groups port
  }
  dict set latencies_of $name $value
  foreach group $groups {
    dict lappend members [list $clock $group] [list $value $slew]
  }
  puts $table [join [list $name $clock $where [join $groups ,] [format %.4f [lindex $early 1]] \
    [format %.4f [lindex $late 1]] [format %.4f $value] [format %.4f $slew]] \t]
}
close $table

foreach name [lrange $unclocked 0 4] {
  fail "clock: no propagated clock reaches $name"
}
if {[llength $unclocked] > 5} {
  fail "clock: [expr {[llength $unclocked] - 5}] more clock pins without a clock"
}

# GROUPS
set summary [open $out/skew.tsv w]
puts $summary "mode\tcorner\tclock\tgroup\tpins\tlatency_min_ns\tlatency_mean_ns\tlatency_max_ns\tskew_ns\tslew_min_ns\tslew_max_ns"
foreach clock [lsort -unique [lmap key [dict keys $members] {lindex $key 0}]] {
  foreach group [concat chip $instances top sram port] {
    if {![dict exists $members [list $clock $group]]} {
      continue
    }
    set values [dict get $members [list $clock $group]]
    set latencies [lmap item $values {lindex $item 0}]
    set slews [lmap item $values {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $summary [join [list $mode $corner $clock $group [llength $values] [format %.3f $low] [format %.3f $mean] \
      [format %.3f $high] [format %.3f [expr {$high - $low}]] [format %.3f [tcl::mathfunc::min {*}$slews]] \
      [format %.3f [tcl::mathfunc::max {*}$slews]]] \t]
    puts [format "%-9s %-8s %6d pins latency %7.3f %7.3f %7.3f skew %6.3f slew %6.3f %6.3f" $clock $group \
      [llength $values] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
  }
}
close $summary

# REFERENCES
# The SDC's port budgets count from the register nearest the mean arrival of all
# of a clock's registers, which in this session includes the partitions' own.
set handle [open $out/references.tsv w]
puts $handle "mode\tcorner\tclock\treference\treference_ns\ttop_mean_ns\toffset_ns"
foreach {clock pin} $references {
  if {![dict exists $latencies_of $pin] || ![dict exists $members [list $clock top]]} {
    continue
  }
  set top [lmap item [dict get $members [list $clock top]] {lindex $item 0}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set at [dict get $latencies_of $pin]
  puts $handle [join [list $mode $corner $clock $pin [format %.3f $at] [format %.3f $top_mean] \
    [format %.3f [expr {$at - $top_mean}]]] \t]
  puts [format "%-9s port reference %s at %.3f ns, top registers' mean %.3f ns" $clock $pin $at $top_mean]
}
close $handle

# Every partition, the memories and the port registers must be measured.
foreach group [concat $instances sram port] {
  set found 0
  dict for {key values} $members {
    if {[lindex $key 1] eq $group} {
      incr found [llength $values]
    }
  }
  if {!$found} {
    fail "clock: no clock pin measured in group $group"
  }
}
