source $::env(TCPA_FLOW)/lib/global_route_layers.tcl

# antenna diodes
# The tile's abstract carries no antenna area, so the router cannot see that a gate driven by a tile
# output is joined to its driver's diffusion only through the tile's own metal. Each such gate gets a
# diode beside it. The top's own inputs, clocks included, get one each beside their first load, since
# the top is a hardened block in the chip as well.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc top_diode {block diode net near} {
  upvar count count
  set instance [odb::dbInst_create $block $diode "top_antenna_diode_$count"]
  $instance setLocation {*}[$near getLocation]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $net
  incr count
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "tcpa_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
        top_diode $block $diode $net $inst
      }
    }
  }
}
set tile_diodes $count

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "CORE"} {
      top_diode $block $diode $net [$load getInst]
      break
    }
  }
}

global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
utl::info FLW 941 "top_global_route: $tile_diodes diodes at gates driven by tiles, [expr {$count - $tile_diodes}] at inputs"
