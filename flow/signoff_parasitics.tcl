# SIGN-OFF PARASITICS
# Sign-off extracts with the kit's LEF resistance of each cut, where setRC.tcl leaves
# a tenth of it in the database, and scales every capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. The flow's own estimate came out 15% low at the
# partition's memory inputs.
# Extraction reorders every routed wire, and the detailed router of this release
# misreads a reordered wire that turns at a wire extension (DRT-1010), so the
# router's own wires are put back after each extraction.
proc extract_signoff {block {corners {slow 1.12}}} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set wires $net $copy
  }

  set tech [ord::get_db_tech]
  set flow_ohms {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    dict set flow_ohms $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  # adjust_rc takes the total factor, and the extractor keeps it for the next
  # extraction, so it is set back to 1 at the end.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner scale} $corners {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(OBJECTS_DIR)/6_eco_$corner.spef
  }
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  foreach {corner scale} $corners {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_$corner.spef
  }
  dict for {layer ohms} $flow_ohms { $layer setResistance $ohms }

  $block destroyParasitics [$block getNets]
  dict for {net copy} $wires {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}
