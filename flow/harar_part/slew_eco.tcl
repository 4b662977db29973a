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

# Endpoints whose hold slack is under the margin at either corner.
proc short_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [$path pin]]
    if {[llength [get_ports -quiet $name]]} {
      utl::warn FLW 857 "Output $name is short of hold; it gets no delay cell."
      continue
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# SLEW AND HOLD CHECK
# The margin leaves the memory inputs next to the flow's 90% target (A_DIN[56] of
# the state memory at 89.5%) clear of it as well.
# The flow repairs hold with a margin of 0.1 ns on its own estimate, and in the
# build at 78d7be1 one scan input (job_code_phase[9]_reg/SCD) still missed hold
# by 0.004 ns at the fast corner at sign-off. Hold is judged here on sign-off's
# extraction at both corners.
set margin 15
set hold_margin 0.05                                              ;# ns at every corner
set setup_margin 0.05                                             ;# ns at the slow corner
set corners {slow 1.12 fast 0.88}
extract_signoff $block $corners
set pins [slew_pins $margin]
set short [short_endpoints $hold_margin]
utl::info FLW 858 [format "Before: hold %.3f ns slow, %.3f ns fast; %d endpoints under %.2f ns." \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] [llength $short] $hold_margin]
if {![llength $pins] && ![llength $short]} {
  utl::info FLW 851 "No pin is within $margin% of its slew limit and no endpoint is short of hold."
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

# DELAY CELLS
# Each short endpoint gets a delay cell at its pin, the smallest that clears the
# margin at both corners while setup keeps its own.
set delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach name $short {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= $hold_margin} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set cell [insert_buffer -load_pins $pin -buffer_cell [lindex $delays 0] -buffer_name eco_hold -net_name eco_hold_net \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
  foreach master [lrange $delays 1 end] {
    if {[get_property $pin slack_min] >= $hold_margin} break
    replace_cell $cell $master
    if {[get_property $pin slack_max] < $setup_margin} {
      replace_cell $cell [lindex $delays [expr {[lsearch $delays $master] - 1}]]
      break
    }
  }
  lappend buffers [sta::sta_to_db_inst $cell]
  utl::info FLW 859 [format "Inserted %s at %s: hold %.3f ns." [get_full_name $cell] $name [get_property $pin slack_min]]
}

# DIODES
# The buffers above put cells on the nets of the memory pins.
source $::env(FLOW_DIR)/diodes.tcl
set diodes [place_block_diodes $block eco_diode]
set names [lmap inst $diodes { $inst getName }]
detailed_placement
check_placement
remove_far_diodes $diodes
lappend buffers {*}[existing_instances $block $names]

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
# Rerouted nets can break the antenna rule: in the build at dbd5624 two did
# (ratios 293.6 and 242.5 against 200).
route_eco $block
for {set repair 0} {$repair < 3} {incr repair} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} break
  repair_antennas -iterations 1 -ratio_margin 30
  route_eco $block
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
  utl::error FLW 860 "Antenna violations remain after the ECO's reroutes."
}

# FILLERS BACK
filler_placement $fillers
check_placement

# SLEW AND HOLD RECHECK
extract_signoff $block $corners
utl::info FLW 858 [format "After: setup %.3f ns slow; hold %.3f ns slow, %.3f ns fast." \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
set pins [slew_pins $margin]
if {[llength $pins]} {
  utl::error FLW 855 "[llength $pins] pins are still within $margin% of their slew limit."
}
utl::info FLW 856 [format "The worst slew is now %.1f%% of its limit." \
  [expr {100 * (1 - [sta::max_slew_check_slack_limit])}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
