# nets within reach of an ECO step's new routes
# The router reroutes a released net only where it meets a new wire. The nets that it may reroute are
# the touched ones and every other net whose global-route guide shares a routing cell and layer with a
# touched net's guide. write_reach writes their names, with those of an earlier step's list, to out.
# (eco_route.tcl holds the same rule inline, from before this file.)
proc reach_cells {net grid_x grid_y} {
  set cells {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
    set x1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
    set y0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
    set y1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
    for {set x [expr {max($x0, 0)}]} {$x <= $x1} {incr x} {
      for {set y [expr {max($y0, 0)}]} {$y <= $y1} {incr y} {
        lappend cells "$layer $x $y"
      }
    }
  }
  return $cells
}

proc write_reach {block touched previous out} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set reach [dict create]
  if {$previous ne ""} {
    set channel [open $previous]
    while {[gets $channel name] >= 0} {
      dict set reach $name 1
    }
    close $channel
  }
  set covered [dict create]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set reach $name 1
      foreach cell [reach_cells $net $grid_x $grid_y] {
        dict set covered $cell 1
      }
    }
  }
  set neighbours 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $reach $name] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach cell [reach_cells $net $grid_x $grid_y] {
      if {[dict exists $covered $cell]} {
        dict set reach $name 1
        incr neighbours
        break
      }
    }
  }
  set channel [open $out w]
  foreach name [lsort [dict keys $reach]] {
    puts $channel $name
  }
  close $channel
  utl::info FLW 988 "eco: $neighbours more nets share a routing cell and layer with [llength $touched] touched nets, [dict size $reach] within reach"
}
