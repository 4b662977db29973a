# PARTITION DIODES
# The partition's abstract carries no antenna data, so the router sees neither the
# gates behind a partition input nor where a wire from a partition output first
# meets a diffusion. A diode goes beside every partition input pin and beside every
# top gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc place_diode {block diode name net x y} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set inputs 0
set loads 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "harar_part"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set label [string trim [regsub -all {[^A-Za-z0-9]+} "[$partition getName]_[[$iterm getMTerm] getName]" _] _]
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $block $diode partition_diode_$label $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set count 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set box [[$load getInst] getBBox]
        place_diode $block $diode load_diode_${label}_$count $net [$box xMin] [$box yMin]
        incr count
        incr loads
      }
    }
  }
}
global_connect
detailed_placement
check_placement
utl::info FLW 842 "Placed $inputs diodes at partition inputs and $loads at gates that partitions drive."
