# setup repair of the routed patch on its extracted wires
# Placement estimates read the patch's paths up to 1.45 ns better than sign-off, where a weak gate
# drove a long wire. This stage times the finished database on its extracted wires and lets the
# resizer size and buffer the patch alone: every released cell is held, and so is every net that a
# released cell drives. Global routes are rebuilt from the wires first (global_route
# -start_incremental), since the resizer's buffering plans from them; a plain global_route left
# released nets whose routes missed pins (RSZ-0074). Only the nets whose pins change, and those of a
# resized cell, lose their wires. Antenna diodes and fill follow in eco_finish.tcl.
read_db $::env(TCPA_ECO_FINISHED)
set block [ord::get_db_block]
set reports $::env(TCPA_ECO_REPORTS)
set_thread_count $::env(TCPA_ECO_THREADS)
source $::env(TCPA_FLOW)/eco/place_new.tcl
source $::env(TCPA_FLOW)/eco/reach.tcl
source $::env(TCPA_FLOW)/lib/global_route_layers.tcl

# released cells, from the start database
set released [dict create]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(TCPA_ECO_START)
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $start

foreach library $::env(TCPA_ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
source $::env(TCPA_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

remove_fillers
global_route -start_incremental
# the resizer estimates the nets it changes from placement, and the extraction annotates the rest
estimate_parasitics -placement
read_spef $::env(TCPA_ECO_SPEF)
report_worst_slack -max
report_tns

# the nets that a patch cell drives are free, and every released cell and every other net is held
set free_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# buffers beside patch gates that drive their wires too slowly
# (an odb name escapes its brackets as a pattern of get_pins expects)
set slew_limit 0.45
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_(4|8|16)|antennanp|fill|decap|tie)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      utl::error FLW 999 "eco_fix: no timing pin for $name/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    utl::info FLW 997 "eco_fix: buffer beside $name ($master), output slew [format %.3f $slew] ns"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name eco_fix_buffer_$buffers -net_name eco_fix_net_$buffers
    incr buffers
  }
}
utl::info FLW 998 "eco_fix: $buffers buffers beside slow patch gates"
report_worst_slack -max
report_tns

# This extraction, with the flow's constraints, reads sign-off's paths optimistic: release 1.1's
# worst crossing path (to u_regs.ack_rdata[2]) +1.28 ns here and +0.92 ns at sign-off, the second
# ECO layout's -0.76 ns here and -1.33 ns there. The flow's input budgets on s_axis are 0.3 ns
# tighter than sign-off's. The patch is therefore repaired to a margin of its own.
set patch_margin 0.7
repair_timing -setup -setup_margin $patch_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
report_worst_slack -max
report_tns
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# placement of what the resizer added or sized, with every other cell held
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
utl::info FLW 996 "eco_fix: [dict size $changed] cells added or sized"
place_new $block $changed
global_connect

# nets whose pins changed, and every net of an added or sized cell, lose their wires
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
global_route -end_incremental
write_reach $block [dict keys $touched] $::env(TCPA_ECO_REACH_IN) $::env(TCPA_ECO_REACH)
set listing [open $::env(TCPA_ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $listing $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
utl::info FLW 995 "eco_fix: [dict size $touched] nets routed again"
detailed_route -output_drc $reports/eco_fix_drc.rpt -verbose 1
write_db $::env(TCPA_ECO_OUT)
