set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
if {![check_setup -verbose]} {
  lappend faults "check_setup reports unconstrained or unclocked logic"
}
set synth_log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $synth_log] "\n"] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    lappend faults "constraint matched nothing: $line"
  }
}
close $synth_log

# MACROS
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] lies outside the die"
  }
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating} {
  lappend faults "$floating supply pins are unconnected, such as $example"
}

foreach fault $faults {
  utl::warn FLW 830 $fault
}
if {[llength $faults]} {
  utl::error FLW 831 "[llength $faults] design checks failed after global placement."
}
