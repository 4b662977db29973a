# LONG PATHS
# Paths worse than the placement target, one line for each pair of start and end
# register buses.
set target -0.43
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -sort_by_slack -slack_max $target]
set groups {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key [list [regsub -all {\[\d+\]} [regsub {/[A-Z_]+$} $start {}] {[*]}] \
    [regsub -all {\[\d+\]} [regsub {/[A-Z_]+$} $end {}] {[*]}]]
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    continue
  }
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  dict set groups $key [dict create slack [get_property $path slack] count 1 stages $stages]
}

set report [open $::env(REPORTS_DIR)/long_paths.txt w]
puts $report "Setup paths worse than $target ns after detailed placement, grouped by register bus."
puts $report [format "%9s %6s %6s  %s" slack_ns ends stages "startpoint -> endpoint"]
dict for {key group} $groups {
  puts $report [format "%9.3f %6d %6d  %s -> %s" [dict get $group slack] [dict get $group count] \
    [dict get $group stages] {*}$key]
}
close $report
