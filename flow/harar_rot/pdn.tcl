source $::env(FLOW_DIR)/plan.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP GRID
# The partitions' TopMetal1 straps repeat at one pitch across the die, since a
# partition and its channel span a whole number of pitches. The partition's own
# VDD straps give the pitch and the first strap's place, and TopMetal2 runs north
# to south on top of them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set partition [[ord::get_db] findMaster harar_part]
set centres {}
foreach pin [[$partition findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > 0.9 * [$partition getHeight]} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
}
set centres [lsort -real -unique $centres]
set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set offset [lindex $centres 0]
set strap [dict get $plan strap_width]

# TopMetal2 runs against its preferred direction here, and so does TopMetal1 for
# the ring's east-west sides, which spread the taps' current. The directions are
# swapped until the grid is built (taps.tcl swaps them back). The band has no
# TopMetal1 straps of its own: lying along the rails, they would cut the rails'
# vias to TopMetal2.
[$tech findLayer TopMetal1] setDirection HORIZONTAL
[$tech findLayer TopMetal2] setDirection VERTICAL

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal1} -widths [dict get $plan ring_width] -spacings 2.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -pitch $pitch \
  -spacing [expr {$pitch / 2.0 - $strap}] -offset $offset -starts_with POWER -extend_to_boundary
# A stack the full width of a strap blocked about 20 Metal2 and Metal4 tracks at
# every rail, so a quarter of the band could not be crossed north to south below
# Metal5. Detailed routing stalled for hours beside such columns at the keep-out's
# corners (runs 026 and 027). Four cuts per rail are 1.4 um wide on Metal2 to
# Metal4. At the LEF's cut resistances such a stack is about 22 ohm against 4 ohm,
# and a joint carries a few microamperes at full load, so it drops about 0.1 mV.
add_pdn_connect -grid core -layers {Metal1 TopMetal2} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MEMORY GRID
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, joined along their length
# to the TopMetal2 straps above.
define_pdn_grid -name partitions -macro -cells harar_part -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
