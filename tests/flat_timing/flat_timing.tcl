set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary [open $out/slack.tsv w]
puts $summary "mode\tcorner\tcheck\tpaths\twns_ns\ttns_ns\tviolating\tendpoints"
set worst [open $out/worst_paths.tsv w]
puts $worst "mode\tcorner\tcheck\tpaths\tslack_ns\tstartpoint\tendpoint"

# BOUNDARY
# The loads of each net that crosses a partition edge on the far side from its
# driver. A path through one of them crosses the edge.
set boundary {}
set handle [open $::env(FLAT_BOUNDARY)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] net driver load
  set pin [sta::find_pin $load]
  if {$pin eq "NULL"} {
    fail "boundary: no pin $load on net $net"
  } elseif {![sta::is_clock $pin]} {
    lappend boundary $pin
  }
}
close $handle
puts "boundary loads: [llength $boundary]"

proc path_ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

# Keeps the worst path to each endpoint, as {slack start end}.
proc worst_by_endpoint {ends} {
  set by_end {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [get_property $end slack]
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $by_end $name] || $slack < [lindex [dict get $by_end $name] 0]} {
      dict set by_end $name [list $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  return [dict values $by_end]
}

proc record {check class paths} {
  set wns ""
  set tns 0.0
  set violating 0
  foreach path $paths {
    set slack [lindex $path 0]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violating
    }
  }
  puts $::summary [join [list $::mode $::corner $check $class \
    [expr {$wns eq "" ? "none" : [format %.3f $wns]}] [format %.3f $tns] $violating [llength $paths]] \t]
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    lassign $path slack start end
    puts $::worst [join [list $::mode $::corner $check $class [format %.3f $slack] \
      [get_full_name $start] [get_full_name $end]] \t]
  }
  puts [format "%-6s %-10s WNS %9s TNS %10.3f violating %6d of %6d" $check $class \
    [expr {$wns eq "" ? "none" : [format %.3f $wns]}] $tns $violating [llength $paths]]
  if {$violating} {
    fail "$check $class: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns at $violating endpoints"
  }
  return $wns
}

# SLACK
foreach {side check} {max setup min hold} {
  set all [worst_by_endpoint [path_ends $side]]
  set groups {top {} partitions {}}
  foreach path $all {
    lassign $path slack start end
    set from [level $start]
    set to [level $end]
    if {$from eq $to} {
      dict lappend groups [expr {$to eq "top" ? "top" : "partitions"}] $path
    }
  }
  set crossing [worst_by_endpoint [path_ends $side -through $boundary]]
  record $check all $all
  record $check top [dict get $groups top]
  record $check partitions [dict get $groups partitions]
  record $check crossing $crossing
  puts "STEP $check [clock seconds]"

  sta::redirect_file_begin $out/$check.rpt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  sta::redirect_file_begin $out/crossing_$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}
close $summary
close $worst

# CHECKS
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
