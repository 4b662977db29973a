# CHAIN LISTING
set members {}
set chain ""
set listing [open $::env(CASE_CHAINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^set \{?scan_chain\((.*)\)\}? \{$} $line -> port]} {
    set chain [string map {\\ {}} $port]
  } elseif {$chain eq "scan_in\[1\]" && $line ne "\}"} {
    lappend members [lindex $line 0]
  }
}
close $listing

# REWIRE
# The middle flop of scan_in[1] takes its scan input from the flop eleven
# places earlier, so the ten between them drop out of the chain.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set middle [expr {[llength $members] / 2}]
set flop [$block findInst [lindex $members $middle]]
set source [[[$block findInst [lindex $members [expr {$middle - 11}]]] findITerm Q] getNet]
set scan_pin [$flop findITerm SCD]
$scan_pin disconnect
$scan_pin connect $source
puts "rewired [$flop getName] (position $middle of [llength $members]) to [$source getName]"
write_verilog $::env(CASE_NETLIST)
