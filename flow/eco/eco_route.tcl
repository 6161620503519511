read_db $::env(TCPA_ECO_START)
set block [ord::get_db_block]
set reports $::env(TCPA_ECO_REPORTS)
set_thread_count $::env(TCPA_ECO_THREADS)

# released routes
# The global routes of the released wiring are rebuilt first, so that only the nets the patch touches
# are routed again.
remove_fillers
source $::env(TCPA_FLOW)/lib/global_route_layers.tcl
global_route -start_incremental

# the patch
source $::env(TCPA_ECO_EDITS)
global_connect

# placement of the new cells, with every released cell held
source $::env(TCPA_FLOW)/eco/place_new.tcl

set new_cells [dict create]
set channel [open $::env(TCPA_ECO_CELLS)]
while {[gets $channel name] >= 0} {
  dict set new_cells $name 1
}
close $channel
place_new $block $new_cells
global_route -end_incremental

# only the touched nets lose their wires
set touched {}
set channel [open $::env(TCPA_ECO_NETS)]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco_route: touched net $name is not in the patched database"
  }
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
utl::info FLW 991 "eco_route: [llength $touched] touched nets routed again"


write_db $::env(TCPA_ECO_OUT)
