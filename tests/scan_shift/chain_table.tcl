package require json

# The listing is read line by line instead of sourced, because its array
# index (scan_in[0]) would run as a command substitution in Tcl.
proc read_listing {file} {
  set chains [dict create]
  set current ""
  set line_number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^set \{?scan_chain\((.*)\)\}? \{$} $line -> port]} {
      set current [string map {\\ {}} $port]
      dict set chains $current {}
    } elseif {$line eq "\}"} {
      set current ""
    } elseif {$current ne "" && [llength $line] == 1} {
      dict lappend chains $current [lindex $line 0]
    } elseif {[string trim $line] ne ""} {
      puts stderr "chain_table: cannot read line $line_number of $file: $line"
      exit 1
    }
  }
  close $channel
  return $chains
}

# ARGUMENTS
# The output file, then groups of plan, listing, instance path and the
# offset of the instance's scan ports at the simulated level.
set output_file [lindex $argv 0]
set groups [lrange $argv 1 end]
if {[llength $groups] == 0 || [llength $groups] % 4 != 0} {
  puts stderr "chain_table: expected groups of plan, listing, path and offset"
  exit 1
}

# CHAIN TABLE
set clock_index [dict create clk_core 0 clk_samp 1 clk_ring 2]
set table {}
set probes {}
set index 0
foreach {plan_file listing_file prefix offset} $groups {
  set channel [open $plan_file]
  set plan [json::json2dict [read $channel]]
  close $channel
  set listing [read_listing $listing_file]
  if {[dict size $listing] != [llength [dict get $plan scan_chains]]} {
    puts stderr "chain_table: $listing_file has [dict size $listing] chains, the plan has [llength [dict get $plan scan_chains]]"
    exit 1
  }

  foreach chain [dict get $plan scan_chains] {
    set port [dict get $chain in]
    if {![dict exists $listing $port]} {
      puts stderr "chain_table: $listing_file has no chain for $port"
      exit 1
    }
    if {![regexp {^scan_in\[(\d+)\]$} $port -> bit]} {
      puts stderr "chain_table: cannot read the port name $port"
      exit 1
    }
    set members [dict get $listing $port]
    lappend table "  chain_port\[$index\] = [expr {$bit + $offset}];"
    lappend table "  chain_length\[$index\] = [llength $members];"
    lappend table "  chain_clock\[$index\] = [dict get $clock_index [dict get $chain clock]];"

    # Escaped names in the netlist take a space before the next hierarchy dot.
    set position 0
    foreach member $members {
      set name [string map {\\ {}} $member]
      if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        set reference "$prefix.$name.Q"
      } else {
        set reference "$prefix.\\$name .Q"
      }
      lappend probes "  check_flop($index, $position, cycle, $reference);"
      incr position
    }
    incr index
  }
}

if {$index == 0} {
  puts stderr "chain_table: no chain listed"
  exit 1
}

# OUTPUT
set out [open $output_file w]
puts $out "localparam int CHAIN_COUNT = $index;"
puts $out ""
puts $out "task automatic load_chain_table;"
puts $out [join $table \n]
puts $out "endtask"
puts $out ""
puts $out "task automatic check_positions(input int cycle);"
puts $out [join $probes \n]
puts $out "endtask"
close $out
