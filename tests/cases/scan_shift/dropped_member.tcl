lassign $argv input output

# One flop in the middle of scan_in[2] is left out of the listing.
set in [open $input]
set out [open $output w]
set chain ""
set position 0
while {[gets $in line] >= 0} {
  if {[regexp {^set \{?scan_chain\((.*)\)\}? \{$} $line -> port]} {
    set chain [string map {\\ {}} $port]
    set position 0
  } elseif {$chain eq "scan_in\[2\]" && $line ne "\}" && [incr position] == 700} {
    continue
  }
  puts $out $line
}
close $in
close $out
