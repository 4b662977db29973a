set failures {}
set instances $::env(FLAT_INSTANCES)
set out $::env(FLAT_OUT)

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Runs a reading step and fails it on every warning that the step prints.
proc read_step {name script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "$name: $message"
  }
  set count 0
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      incr count
      if {$count <= 5} {
        fail "$name: $line"
      }
    }
  }
  if {$count > 5} {
    fail "$name: [expr {$count - 5}] more warnings"
  }
  puts "STEP $name [clock seconds]"
  return [expr {!$status}]
}

# The link is flat, so a partition's cells are named INSTANCE/NAME.
proc level {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first ne $name && $first in $::instances} {
    return $first
  }
  return top
}

# LIBRARIES
foreach lef $::env(FLAT_LEFS) {
  read_step "lef [file tail $lef]" [list read_lef $lef]
}
foreach lib $::env(FLAT_LIBS) {
  read_step "liberty [file tail $lib]" [list read_liberty $lib]
}

# NETLISTS
read_step "top netlist" [list read_verilog $::env(FLAT_TOP_NETLIST)]
read_step "partition netlist" [list read_verilog $::env(FLAT_PART_NETLIST)]
if {![read_step link [list link_design $::env(FLAT_TOP)]]} {
  puts "FLAT READ FAIL"
  exit 1
}

set unlinked 0
set cells {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string first / $name] > 0} {
    dict incr cells [lindex [split $name /] 0]
  }
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  incr unlinked
  if {$unlinked <= 5} {
    fail "link: $name ([get_property $inst ref_name]) has no Liberty cell"
  }
}
if {$unlinked > 5} {
  fail "link: [expr {$unlinked - 5}] more instances without a Liberty cell"
}
foreach inst $instances {
  if {![dict exists $cells $inst]} {
    fail "link: no instance $inst of $::env(FLAT_PART) in the top netlist"
  } else {
    puts "$inst: [dict get $cells $inst] cells"
  }
}
puts "linked [llength [get_cells *]] instances"

# PARASITICS
read_step parasitics [list read_spef $::env(FLAT_SPEF)]

# A driver with no net (the tree's dummy loads) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] ne "NULL"} {
    lappend unannotated [list $section $name]
  }
}
foreach item [lrange $unannotated 0 4] {
  fail "parasitics: [lindex $item 0] driver [lindex $item 1]"
}
if {[llength $unannotated] > 5} {
  fail "parasitics: [expr {[llength $unannotated] - 5}] more drivers not fully annotated"
}
puts "unannotated drivers with a net: [llength $unannotated]"

# CONSTRAINTS
# The procedures that the SDC sources count port budgets from the mean clock
# arrival once the tree is built, and every clock is propagated.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_step "constraints [file tail $sdc]" [list read_sdc $sdc]
}
set_propagated_clock [all_clocks]

set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend references $clock $pin
  }
}
