# tile pins by edge
# North and south carry the same links at the same x, so stacked tiles join with straight wires.
# The east edge faces the spine and the west edge the array's outer side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set track_x 0.48
set track_y 0.42

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> whole index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "tile_pins: no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# one edge's pins, in order, spread evenly over a span and snapped to tracks
proc place_row {names edge from to} {
  upvar track_x track_x track_y track_y die_width die_width die_height die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$edge in {north south}} {
      set x [expr {round($position / $track_x) * $track_x}]
      set y [expr {$edge eq "north" ? $die_height : 0.0}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    } else {
      set x [expr {$edge eq "east" ? $die_width : 0.0}]
      set y [expr {round($position / $track_y) * $track_y}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# north and south links
# PE 0 sits in the west half and PE 1 in the east half. Out and in bits alternate, and the pin
# that faces north_out_data[i] on the south edge is south_in_data[i], so each link of one tile
# meets its partner in the tile above.
foreach pe {0 1} {
  set north {}
  set south {}
  set low [expr {16 * $pe}]
  foreach out [lrange [bus_bits north_out_data] $low [expr {$low + 15}]] \
      in [lrange [bus_bits north_in_data] $low [expr {$low + 15}]] {
    lappend north $out $in
    lappend south [string map {north_out south_in} $out] [string map {north_in south_out} $in]
  }
  foreach signal {valid ready} {
    lappend north [lindex [bus_bits north_out_$signal] $pe] [lindex [bus_bits north_in_$signal] $pe]
    lappend south [lindex [bus_bits south_in_$signal] $pe] [lindex [bus_bits south_out_$signal] $pe]
  }
  set half [expr {$die_width / 2.0}]
  set from [expr {$pe * $half + 0.15 * $half}]
  set to [expr {$pe * $half + 0.85 * $half}]
  place_row $north north $from $to
  place_row $south south $from $to
}

# outer link on the west edge
set west {}
foreach out [bus_bits outer_out_data] in [bus_bits outer_in_data] {
  lappend west $out $in
}
lappend west {*}[bus_bits outer_out_valid] {*}[bus_bits outer_in_valid]
lappend west {*}[bus_bits outer_out_ready] {*}[bus_bits outer_in_ready]
place_row $west west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]

# spine side, south to north
# Configuration and run control come first, then status and scan, the clock and reset mid-edge,
# and the spine link. The scan chains end at mid-height, so scan_out sits there too.
set east {}
lappend east {*}[bus_bits cfg_data] {*}[bus_bits cfg_addr] {*}[bus_bits cfg_pe] {*}[bus_bits cfg_valid]
lappend east {*}[bus_bits ctl_run] {*}[bus_bits ctl_clear] {*}[bus_bits status_halt]
lappend east {*}[bus_bits scan_en] {*}[bus_bits scan_in] {*}[bus_bits scan_out]
lappend east {*}[bus_bits clk] {*}[bus_bits rst_n]
foreach out [bus_bits spine_out_data] in [bus_bits spine_in_data] {
  lappend east $out $in
}
lappend east {*}[bus_bits spine_out_valid] {*}[bus_bits spine_in_valid]
lappend east {*}[bus_bits spine_out_ready] {*}[bus_bits spine_in_ready]
place_row $east east [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 902 "tile_pins: ports left unplaced: $missing"
}
