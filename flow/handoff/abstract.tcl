read_db $::env(HANDOFF_ODB)
set design $::env(HANDOFF_DESIGN)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/${design}_abstract.lef

# NETLISTS
# Fill, taps, diodes and other cells without function stay out of both, as in the
# flow's 6_final.v.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)/$design.pg.v
