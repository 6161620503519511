# hold endpoints that timing repair leaves
# repair_timing gives up on a hold path whose driver also feeds a port path with little setup
# slack (RSZ-0064), as on a scan link from a link register to a register beside the ports. Routing
# then took up to 75 ps more from such a path. Each endpoint still under the hold margin, with a
# nanosecond of setup to spare, gets a delay cell of its own ahead of its pin.
estimate_parasitics -global_routing
set hold_floor $::env(HOLD_SLACK_MARGIN)
# The paths are read in full before any other query, which would free them.
set found [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_floor] {
  dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set endpoints [dict create]
dict for {name slack} $found {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 1.0} {
    continue
  }
  dict set endpoints $name $slack
}

# The cells are made in the database, since insert_buffer stops here inside the legalizer.
global_route -start_incremental
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count 0
dict for {name slack} $endpoints {
  set load [sta::sta_to_db_pin [get_pins $name]]
  set net [$load getNet]
  set delay [odb::dbInst_create $block $delay_master hold_leftover_$count]
  set delayed [odb::dbNet_create $block hold_leftover_net_$count]
  $load disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $load connect $delayed
  # beside the pin, which on a macro lies far from the instance's origin
  lassign [[$load getInst] getLocation] x y
  if {[[[$load getInst] getMaster] isBlock]} {
    lassign [$load getAvgXY] found x y
  }
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  utl::info FLW 970 [format "hold_leftovers: %s at %.3f ns" $name $slack]
  incr count
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_leftovers.rpt
estimate_parasitics -global_routing
utl::info FLW 971 [format "hold_leftovers: %d delay cells, hold now %.3f ns" $count [sta::worst_slack -min]]
write_guides $::env(RESULTS_DIR)/route.guide
