# floorplan and scan targets of a placed level
set level $::env(TCPA_LEVEL)
set failures 0

proc report {item ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {name} {
  set file [open $::env(TCPA_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*\$" $text -> value]} {
    return ""
  }
  return $value
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  if {![llength [$bterm getBPins]]} {
    return none
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {$y1 == [$die yMax]} {
    return north
  }
  if {$y0 == [$die yMin]} {
    return south
  }
  if {$x0 == [$die xMin]} {
    return west
  }
  if {$x1 == [$die xMax]} {
    return east
  }
  return inside
}

proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc core_size {block} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
}

# the next link of a chain behind a net, through buffers only: a flop's SCD, a tile's scan_in, or the
# chain's scan_out port
proc next_in_chain {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop [$inst findITerm Q]]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list block [$inst findITerm "scan_out\[$index\]"]]
      }
      if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list none ""]
}

# scan chains from each scan_in to its scan_out; every flop must lie on exactly one
proc check_chains {block target} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *slgcp* [$master getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set chains 0
  set broken {}
  set blocks 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set segments 0
    set ended 0
    while {$length < 100000 && $net ne "NULL"} {
      lassign [next_in_chain $net "scan_out\[$chain\]"] kind output
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind eq "none"} {
        break
      }
      if {$kind eq "flop"} {
        incr length
        dict incr flops [[$output getInst] getName]
      } else {
        incr segments
      }
      set net [$output getNet]
    }
    incr blocks $segments
    if {$ended} {
      incr chains
    } else {
      lappend broken $chain
    }
    puts "     chain $chain: $length flops, $segments tile chains[expr {$ended ? "" : ", does not reach scan_out"}]"
  }
  set once 0
  set missed {}
  dict for {name count} $flops {
    if {$count == 1} {
      incr once
    } else {
      lappend missed $name
    }
  }
  report scan_chains [expr {$chains == $target && ![llength $broken]}] "$chains chains reach scan_out, target $target"
  report scan_coverage [expr {![llength $missed] && $once > 0}] "$once of [dict size $flops] flops on exactly one chain [lrange $missed 0 2]"
  return $blocks
}

# starting utilization from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TCPA_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [core_size $floorplan_block] width height

read_db $::env(TCPA_PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]

# routing layers, in the settings and in the database
set top_layer [expr {$level eq "tcpa_tile" ? "Metal4" : "Metal5"}]
set setting_layer [setting MAX_ROUTING_LAYER]
report max_routing_layer [expr {$setting_layer eq $top_layer}] "MAX_ROUTING_LAYER = $setting_layer, target $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
report signal_pin_layers [expr {![llength $high]}] "[llength $high] signal pins above $top_layer"

if {$level eq "tcpa_tile"} {

  # outline and utilization
  lassign [core_size $block] core_width core_height
  set aspect [expr {$core_width / $core_height}]
  report core_aspect [expr {abs($aspect - 1.4) <= 0.05}] [format "%.3f (%.2f x %.2f um), target 1.40 +- 0.05" $aspect $core_width $core_height]
  set start [expr {100.0 * [cell_area $floorplan_block] / ($width * $height)}]
  report start_utilization [expr {abs($start - 58.0) <= 2.0}] [format "%.1f%% at the floorplan, target 58 +- 2" $start]
  report placed_utilization 1 [format "%.1f%% after placement" [expr {100.0 * [cell_area $block] / ($core_width * $core_height)}]]

  # pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      north_* {set edge north}
      south_* {set edge south}
      outer_* {set edge west}
      default {set edge east}
    }
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong "$name on [pin_edge $bterm]"
    }
  }
  report pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

  # north and south pin for pin
  set pairs 0
  set apart {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^north_(out|in)_(.*)$} $name -> side rest]} {
      continue
    }
    set partner [$block findBTerm "south_[expr {$side eq "out" ? "in" : "out"}]_$rest"]
    incr pairs
    if {$partner eq "NULL" || ![llength [$partner getBPins]] || ![llength [$bterm getBPins]]} {
      lappend apart $name
      continue
    }
    lassign [pin_box $bterm] x0 - x1 -
    lassign [pin_box $partner] u0 - u1 -
    if {$x0 + $x1 != $u0 + $u1} {
      lappend apart $name
    }
  }
  report north_south_aligned [expr {$pairs == 72 && ![llength $apart]}] "$pairs pairs, [llength $apart] apart [lrange $apart 0 4]"

  # supply pins
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  report supply_pins [expr {$supply_layers eq "Metal4"}] "supply pins on [join $supply_layers ,], target Metal4"

  check_chains $block 2

} else {

  # top outline and pins
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge $bterm] ne "south"} {
      lappend wrong [$bterm getName]
    }
  }
  report pins_south [expr {![llength $wrong]}] "[llength $wrong] pins off the south edge [lrange $wrong 0 4]"

  # macro orientation
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([lr])(\d)$} $name -> side row]} {
      set expected [expr {$side eq "l" ? "R0" : "MY"}]
      report orient_$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], target $expected"
      dict lappend tiles $side [list $row $inst]
    }
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      lappend srams $inst
      regexp {^u_[ir]buf(\d)} $name -> index
      set expected [expr {$index % 2 ? "R0" : "MX"}]
      report orient_$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], target $expected (pairs R0 over MX)"
    }
  }
  report sram_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs, target 8"

  # scan: eight chains, both chains of every tile on one of them
  set tile_chains [check_chains $block 8]
  report scan_tile_chains [expr {$tile_chains == 12}] "$tile_chains tile chains on top chains, target 12"

  # channels between stacked tiles
  dict for {side column} $tiles {
    set column [lsort -integer -index 0 $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
      set below [[lindex $column [expr {$i - 1}] 1] getBBox]
      set above [[lindex $column $i 1] getBBox]
      set channel [microns [expr {[$above yMin] - [$below yMax]}]]
      set offset [microns [expr {[$above xMin] - [$below xMin]}]]
      report channel_${side}[expr {$i - 1}]_${side}$i [expr {$channel >= 0 && $channel <= 30.0 && $offset == 0}] \
        [format "%.2f um, x offset %.2f um, target at most 30 and aligned" $channel $offset]
    }
  }

  # halos: a placement blockage reaching past every macro edge
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [concat $srams [lmap entry [concat {*}[dict values $tiles]] {lindex $entry 1}]] {
    set target [setting [expr {[[$inst getMaster] getName] eq "tcpa_tile" ? "TCPA_TILE_HALO" : "TCPA_SRAM_HALO"}]]
    set box [$inst getBBox]
    set halo -1
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        set margin [tcl::mathfunc::min [expr {[$box xMin] - [$area xMin]}] [expr {[$box yMin] - [$area yMin]}] \
          [expr {[$area xMax] - [$box xMax]}] [expr {[$area yMax] - [$box yMax]}]]
        set halo [tcl::mathfunc::max $halo [expr {double($margin) / $dbu}]]
      }
    }
    report halo_[$inst getName] [expr {$target ne "" && $halo >= $target}] [format "%.2f um, target %s um" $halo $target]
  }
}

# supplies: every supply pin on a supply net, and each grid in one piece
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report supply_connected [expr {![llength $open_supply]}] "[llength $open_supply] open supply pins [lrange $open_supply 0 4]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set grid_ok [expr {![catch {check_power_grid -net $name} message]}]
  report grid_$name $grid_ok [expr {$grid_ok ? "one piece, every supply pin reached" : [lindex [split $message "\n"] 0]}]
}

# macros: placed and fixed inside the core, none overlapping another
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend illegal "[$inst getName]/[$other getName]"
    }
  }
  lappend macros $inst
}
report macros_legal [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] outside the core, unfixed or overlapping [lrange $illegal 0 4]"

puts [expr {$failures ? "floorplan check FAILED, $failures items" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
