source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / 1000.0}]
set height [expr {[[$block getDieArea] dy] / 1000.0}]
set partition [[ord::get_db] findMaster harar_part]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set margin_x [dict get $plan die_margin_x]
set margin_y [dict get $plan die_margin_y]
set channel [dict get $plan channel]
set band_centre [expr {$margin_y + $partition_height + [dict get $plan band_height] / 2.0}]
set channel_centre [expr {$margin_x + $partition_width + $channel / 2.0}]

# SIDES
# Samples enter in the west and observations leave in the east, both at the band.
# The ring enters through the channel between the northern partitions, and the
# epoch tick, core clock and test pins through the channel between the southern.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set bit 0
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        lappend matched [list $bit [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}
set sides [dict map {side patterns} [dict get $plan pin_sides] { ports $patterns }]

# PLACEMENT
# Each side's pins are centred on their band or channel, on alternate layers.
set pitch [dict get $plan pin_pitch]
dict for {side names} $sides {
  set count [llength $names]
  if {$side in {west east}} {
    set layers [dict get $plan pin_layers_horizontal]
    set step [expr {2 * 0.42}]
    set start [expr {0.42 * round(($band_centre - ($count - 1) * $step / 2.0) / 0.42)}]
  } else {
    set layers [dict get $plan pin_layers_vertical]
    set step $pitch
    set start [expr {0.48 * round(($channel_centre - ($count - 1) * $step / 2.0) / 0.48)}]
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [expr {$start + $index * $step}]
    switch $side {
      west { set location [list 0 $offset] }
      east { set location [list $width $offset] }
      north { set location [list $offset $height] }
      south { set location [list $offset 0] }
    }
    set size [expr {$side in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 808 "Placed $count ports on the $side side."
}
