read_db $::env(TCPA_ECO_FINISHED)
set block [ord::get_db_block]
set reports $::env(TCPA_ECO_REPORTS)
set_thread_count $::env(TCPA_ECO_THREADS)
source $::env(TCPA_FLOW)/eco/place_new.tcl

# released cells, from the start database
set released [dict create]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(TCPA_ECO_START)
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $start

# timing on the routed patch
# The routed wires are read extracted, so the resizer sees the detours that placement estimates miss.
foreach library $::env(TCPA_ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
source $::env(TCPA_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the resizer estimates the nets it changes from placement, and the extraction annotates the rest
estimate_parasitics -placement
read_spef $::env(TCPA_ECO_SPEF)
report_worst_slack -max
report_tns

# the patch's cells and nets are free, everything released is held
remove_fillers
set free_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
foreach name [dict keys $free_nets] {
  dict set before $name [net_pins [$block findNet $name]]
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# the resizer's buffering moves plan from global routes, so they are made first
global_route
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
report_worst_slack -max
report_tns
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# placement and routes of what changed
set changed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set changed [$inst getName] 1
  }
}
# The routes are planned again once the resizer is done. Released nets keep their wires and only the
# touched ones are routed.
place_new $block $changed
global_connect
global_route
# nets whose pins changed, and every net of a new or resized cell, lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 995 "eco_fix: [dict size $touched] nets routed again"
detailed_route -output_drc $reports/eco_fix_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_fix_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(TCPA_ECO_OUT)
