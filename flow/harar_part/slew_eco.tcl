set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/signoff_parasitics.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# Pins whose slow slew is above (100 - margin)% of their own limit. The memory
# inputs allow 0.5952 ns and the standard cells 2.5074 ns, so no single limit on
# the design can stand in for the margin.
proc slew_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner slow -max_count 1000000 -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> pin limit slew]} continue
    if {$slew <= (1 - $margin / 100.0) * $limit} continue
    lappend pins $pin
    utl::info FLW 850 [format "Slew at %s is %.4f ns, %.1f%% of its %.4f ns." \
      $pin $slew [expr {100 * $slew / $limit}] $limit]
  }
  return $pins
}

# SLEW CHECK
# The margin leaves the memory inputs next to the flow's 90% target (A_DIN[56] of
# the state memory at 89.5%) clear of it as well.
set margin 15
extract_signoff $block
set pins [slew_pins $margin]
if {![llength $pins]} {
  utl::info FLW 851 "No pin is within $margin% of its slew limit."
  return
}

# BUFFER PLAN
# A driver over the margin gets a buffer beside it that takes its whole net.
# Otherwise the buffer goes beside the loads that are over, which keeps the
# driver's load and so the hold delay of the memory inputs.
set plan {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output"} {
    dict set plan $net driver
  } elseif {![dict exists $plan $net] || [dict get $plan $net] ne "driver"} {
    dict lappend plan $net $name
  }
}

# FILLERS OUT
set fillers [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  [$inst getMaster] getName
}]]
remove_fillers

# BUFFERS
set places {}
foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }

global_route -start_incremental
set buffers {}
dict for {net loads} $plan {
  if {$loads eq "driver"} {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name eco_slew -net_name eco_slew_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  } else {
    set box [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell sg13g2_buf_4 -buffer_name eco_slew -net_name eco_slew_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  }
  lappend buffers [sta::sta_to_db_inst $buffer]
  utl::info FLW 852 "Inserted [get_full_name $buffer] on $net."
}
detailed_placement
check_placement

# The router keeps a wire that it finds in the database, so every net of a new or
# moved cell loses its wire here and is routed again.
set moved $buffers
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} { lappend moved $inst }
}
set rerouted {}
foreach inst [lsort -unique $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 853 "[llength $moved] cells placed or moved, [dict size $rerouted] nets to route again."
global_route -end_incremental

# ROUTING
route_eco $block
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILLERS BACK
filler_placement $fillers
check_placement

# SLEW RECHECK
extract_signoff $block
set pins [slew_pins $margin]
if {[llength $pins]} {
  utl::error FLW 855 "[llength $pins] pins are still within $margin% of their slew limit."
}
utl::info FLW 856 [format "The worst slew is now %.1f%% of its limit." \
  [expr {100 * (1 - [sta::max_slew_check_slack_limit])}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
