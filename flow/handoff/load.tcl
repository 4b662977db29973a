define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
set design $::env(HANDOFF_DESIGN)

# PARASITICS
# Every corner reads its own SPEF. The annotation report covers the first corner
# only, and a SPEF read under a name of its own is not timed at all, so every
# loaded driver is checked at the first corner and every port net at each one. The
# tree's dummy loads (clkload*) drive nothing and have no wire.
proc read_parasitics {} {
  set block [ord::get_db_block]
  foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_OUT)/$::env(HANDOFF_DESIGN)_$corner.spef
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    utl::error FLW 901 "No parasitic annotation report:\n$report"
  }
  set missing {}
  set listed ""
  regexp {unannotated drivers\.\n(.*?)\nFound} $report -> listed
  foreach line [split $listed \n] {
    set driver [string trim $line]
    if {![regexp {^(.+)/([^/]+)$} $driver -> instance pin]} {
      lappend missing $driver
      continue
    }
    set found [$block findInst $instance]
    if {$found eq "NULL"} {
      set found [$block findInst [string map {\\ {}} $instance]]
    }
    if {$found eq "NULL"} {
      lappend missing $driver
      continue
    }
    set net [[$found findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $driver
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    utl::error FLW 902 "[llength $missing] loaded drivers without parasitics and $partial partly annotated\
      ([lrange $missing 0 9])."
  }

  foreach corner $::env(HANDOFF_CORNERS) {
    set bare {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      sta::redirect_string_begin
      report_net -scene $corner -digits 6 [[$bterm getNet] getName]
      set report [sta::redirect_string_end]
      if {![regexp {Wire capacitance: (\S+)} $report -> wire] || $wire <= 0} {
        lappend bare [$bterm getName]
      }
    }
    if {[llength $bare] > 0} {
      utl::error FLW 905 "[llength $bare] port nets have no wire capacitance at $corner: [lrange $bare 0 9]"
    }
  }
  utl::info FLW 903 "Every loaded driver and every port net reads extracted parasitics\
    ([expr {$unannotated - [llength $missing]}] drivers drive nothing)."
}
