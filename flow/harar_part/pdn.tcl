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
# The outline was sized so that its width plus one channel is a whole number of
# pitches. With the first strap centred at this offset the pattern maps onto itself
# under mirroring, so every copy at the top lies on one TopMetal2 grid.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / 1000.0}]
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set channel [dict get $plan channel]
set strap [dict get $plan strap_width]
set pitch [expr {($width + $channel) / round(($width + $channel) / [dict get $plan strap_pitch])}]
set offset [expr {($pitch - $channel) / 2.0}]
while {$offset < $core_left} {
  set offset [expr {$offset + $pitch}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -pitch $pitch \
  -spacing [expr {$pitch / 2.0 - $strap}] -offset [expr {$offset - $core_left}] -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supply pins run upright on Metal4, out of the core grid's reach.
# Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
