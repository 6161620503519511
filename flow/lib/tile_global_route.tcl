source $::env(TCPA_FLOW)/lib/global_route_layers.tcl

# diodes on the tile inputs
# The tile's abstract carries no antenna area, so the top's router cannot see the gates behind its
# input pins. Each input net gets a diode inside the tile, beside the cell that it drives first.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set first_load [[lindex $loads 0] getInst]
  set instance [odb::dbInst_create $block $diode "tile_input_diode_$count"]
  $instance setLocation {*}[$first_load getLocation]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $net
  incr count
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
utl::info FLW 940 "tile_global_route: $count input diodes"
