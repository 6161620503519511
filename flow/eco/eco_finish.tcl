read_db $::env(TCPA_ECO_ROUTED)
set block [ord::get_db_block]
set reports $::env(TCPA_ECO_REPORTS)
set_thread_count $::env(TCPA_ECO_THREADS)
source $::env(TCPA_FLOW)/lib/global_route_layers.tcl

source $::env(TCPA_FLOW)/eco/place_new.tcl

set touched {}
set channel [open $::env(TCPA_ECO_NETS)]
while {[gets $channel name] >= 0} {
  lappend touched [$block findNet $name]
}
close $channel

# antenna diodes on the touched nets
# A gate of a touched net within the margin of the cumulative limit gets a diode beside it, as in the
# released flow, and its net is routed again. The router can also reroute a released neighbour, so a
# released net over the limit gets one too.
set margin $::env(TCPA_ANTENNA_MARGIN)
# nets that the route stage may reroute, and every net that a diode here joins
set reach [dict create]
set channel [open $::env(TCPA_ECO_REACH_IN)]
while {[gets $channel name] >= 0} {
  dict set reach $name 1
}
close $channel
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set serial 0
for {set round 0} {$round < 3} {incr round} {
  set report $reports/eco_antennas_$round.log
  check_antennas -verbose -report_file $report
  set pins [dict create]
  set channel [open $report]
  set net_name ""
  set layer ""
  set ratio ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      set ratio ""
      continue
    }
    if {$ratio eq "" && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
      continue
    }
    if {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      set near [expr {$ratio >= $limit * (1.0 - $margin / 100.0)}]
      set patched [expr {[lsearch -exact $touched [$block findNet $net_name]] >= 0}]
      if {[string match *Metal* $layer] && $limit > 0 && $limit <= 200.0 && $near && ($patched || $ratio > $limit)} {
        dict set pins $pin $net_name
      }
      set ratio "-"
    }
  }
  close $channel
  if {[dict size $pins] == 0} {
    break
  }
  global_route -start_incremental
  set added [dict create]
  dict for {pin net_name} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    # a later finish of the same database names its diodes after the earlier ones
    while {[$block findInst eco_antenna_diode_$serial] ne "NULL"} {
      incr serial
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$serial]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    dict set added [$diode getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reach $net_name 1
    utl::info FLW 992 "eco_route: diode at $pin on $net_name"
    incr diodes
  }
  global_connect
  place_new $block $added
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antennas.log
utl::info FLW 993 "eco_route: $diodes antenna diodes on touched nets"
set channel [open $::env(TCPA_ECO_REACH_OUT) w]
foreach name [lsort [dict keys $reach]] {
  puts $channel $name
}
close $channel
utl::info FLW 989 "eco_route: [dict size $reach] nets within reach of the ECO's routes"

# fill and the finished database
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(TCPA_ECO_OUT)
