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
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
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

# timing of the patch
# The resizer buffers and sizes the patch alone. Every released cell is held, and so is every net that
# the patch leaves alone, so a released gate that now drives a far load keeps its size and its net is
# buffered instead.
foreach library $::env(TCPA_ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
source $::env(TCPA_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set patch_nets [dict create]
set channel [open $::env(TCPA_ECO_NETS)]
while {[gets $channel name] >= 0} {
  dict set patch_nets $name 1
}
close $channel
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![string match eco_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Placement estimates read the patch's crossing paths optimistic: the second layout read +0.12 ns here
# and -1.33 ns at sign-off, on a path that a weak gate drove over a long wire. The patch is repaired
# to a margin of its own, which costs area on its own paths alone. Buffer removal is left out, so that
# no tap is taken off and its loads hung back on a released gate.
set patch_margin 0.6
estimate_parasitics -placement
repair_timing -setup -setup_margin $patch_margin -skip_pin_swap -skip_buffer_removal
report_worst_slack -max
report_tns
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# cells the resizer added or sized are placed again with the patch's own
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
utl::info FLW 994 "eco_route: [expr {[dict size $added] - [dict size $new_cells]}] cells added by the resizer"
place_new $block $added
global_route -end_incremental

# only the touched nets lose their wires: those of the patch and every net of a new cell
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set patch_nets [$net getName] 1
      }
    }
  }
}
# reach of the new routes
# The router reroutes a released net only where it meets a new wire. The nets that it may reroute are
# the touched ones and every released net whose global-route guide shares a routing cell and layer
# with a touched net's guide. Their names bound the ECO's rerouted nets.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc guide_cells {net} {
  set cells {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x0 [lsearch -sorted -integer -bisect $::grid_x [$box xMin]]
    set x1 [lsearch -sorted -integer -bisect $::grid_x [expr {[$box xMax] - 1}]]
    set y0 [lsearch -sorted -integer -bisect $::grid_y [$box yMin]]
    set y1 [lsearch -sorted -integer -bisect $::grid_y [expr {[$box yMax] - 1}]]
    for {set x [expr {max($x0, 0)}]} {$x <= $x1} {incr x} {
      for {set y [expr {max($y0, 0)}]} {$y <= $y1} {incr y} {
        lappend cells "$layer $x $y"
      }
    }
  }
  return $cells
}
set covered [dict create]
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach cell [guide_cells $net] {
      dict set covered $cell 1
    }
  }
}
set reach [open $::env(TCPA_ECO_REACH) w]
set neighbours 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $patch_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      puts $reach $name
    }
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach cell [guide_cells $net] {
    if {[dict exists $covered $cell]} {
      puts $reach $name
      incr neighbours
      break
    }
  }
}
close $reach
utl::info FLW 990 "eco_route: $neighbours released nets share a routing cell and layer with the touched nets"

set touched {}
set listing [open $::env(TCPA_ECO_TOUCHED) w]
foreach name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $listing $name
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
utl::info FLW 991 "eco_route: [llength $touched] touched nets routed again"


write_db $::env(TCPA_ECO_OUT)
