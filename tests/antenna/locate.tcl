# Names the cell under each gate point of a strict antenna run (ANTENNA_POINTS)
# in a routed database (ANTENNA_ODB).
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set file [open $::env(ANTENNA_POINTS)]
set points [split [string trim [read $file]] \n]
close $file

foreach point [lrange $points 0 49] {
  lassign $point x y
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    if {[$master isBlock]} {
      set inputs "block [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] um"
    }
    puts [format "(%.3f, %.3f) %s %s %s" $x $y [$inst getName] [$master getName] [lrange $inputs 0 5]]
    set found 1
  }
  if {!$found} {
    puts [format "(%.3f, %.3f) no cell" $x $y]
  }
}
if {[llength $points] > 50} {
  puts "[expr {[llength $points] - 50}] more points not located"
}
