lassign $argv input output

# Two neighbours in the middle of scan_in[3] trade places in the listing.
set in [open $input]
set out [open $output w]
set chain ""
set position 0
set held ""
while {[gets $in line] >= 0} {
  if {[regexp {^set \{?scan_chain\((.*)\)\}? \{$} $line -> port]} {
    set chain [string map {\\ {}} $port]
    set position 0
  } elseif {$chain eq "scan_in\[3\]" && $line ne "\}"} {
    incr position
    if {$position == 900} {
      set held $line
      continue
    }
    if {$position == 901} {
      puts $out $line
      puts $out $held
      continue
    }
  }
  puts $out $line
}
close $in
close $out
