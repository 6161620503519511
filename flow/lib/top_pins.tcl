# top pins, all on the south edge, west to east in the sample hub's order
# Buses run LSB first. The two stream data buses alternate by byte lane (input byte 0, output byte 0,
# input byte 1 and so on), so each byte of a beat meets its partner at the hub.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set track_x 0.48

proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> whole index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 931 "top_pins: no port matches $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set order {}
foreach base {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata
    ahb_hreadyout ahb_hresp ahb_hrdata} {
  lappend order {*}[bus_bits $base]
}
set input_bytes [bus_bits s_axis_tdata]
set output_bytes [bus_bits m_axis_tdata]
for {set byte 0} {$byte < 8} {incr byte} {
  lappend order {*}[lrange $input_bytes [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend order {*}[lrange $output_bytes [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
foreach base {s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready
    hclk hresetn clk rst_n scan_mode scan_en scan_in scan_out} {
  lappend order {*}[bus_bits $base]
}
if {[llength $order] != [llength [$block getBTerms]]} {
  utl::error FLW 932 "top_pins: [llength $order] pins ordered of [llength [$block getBTerms]] ports"
}

# spread over the middle four fifths of the edge, on Metal4 tracks
set from [expr {0.1 * $die_width}]
set step [expr {0.8 * $die_width / [llength $order]}]
set position [expr {$from + $step / 2.0}]
foreach name $order {
  set x [expr {round($position / $track_x) * $track_x}]
  place_pin -pin_name $name -layer Metal4 -location [list $x 0.0] -pin_size {0.2 1.0} -force_to_die_boundary
  set position [expr {$position + $step}]
}
