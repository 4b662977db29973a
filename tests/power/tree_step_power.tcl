# Standard-cell power of a placed level with the placement's parasitics, on the
# activity that a sign-off power run simulated on the same netlist. The power check
# extracts routed wires only, so before routing this is the figure that the tree
# step is judged by. It is an estimate and never a sign-off figure.
foreach variable {POWER_ODB POWER_ACTIVITY POWER_PORTS POWER_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "TREE-STEP ERROR: $variable is not set"
    exit 1
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# TOTALS BY KIND
# Clock cells are the buffers and delay cells on clock nets, as the tree builder
# and the flow's clock steps name them.
set totals [dict create clock 0.0 gate 0.0 register 0.0 logic 0.0 macro 0.0]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[string match RM_IHPSG13_* $cell] || $cell eq "harar_part"} {
    set kind macro
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set kind gate
  } elseif {[string match sg13g2_*df* $cell]} {
    set kind register
  } elseif {[regexp {^(clkbuf_|delaybuf_|delaycell_|clock_|memory_clock_|eco_port_clock)} $name]} {
    set kind clock
  } else {
    set kind logic
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $power}]
}
set standard 0.0
dict for {kind power} $totals {
  puts [format "TREE-STEP %-9s %8.3f mW" $kind [expr {$power * 1e3}]]
  if {$kind ne "macro"} {
    set standard [expr {$standard + $power}]
  }
}
puts [format "TREE-STEP standard %8.3f mW" [expr {$standard * 1e3}]]
