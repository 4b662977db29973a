read_db $::env(FLAT_ODB)

# NETLIST
# 6_final.v leaves out every physical-only cell, the antenna diodes too, while the
# extracted SPEF still names their pins and wire nodes. Only cells without signal
# pins (fill, decap) are left out here, so the netlist matches the parasitics.
set layout_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend layout_only [$master getName]
    }
  }
}
write_verilog -remove_cells $layout_only $::env(FLAT_NETLIST)

# ESTIMATED PARASITICS
# A level that is only placed gets wire estimates from the placement, with the
# platform's layer RC. The clock nets are estimated like any other net.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
}
