# scan chain procedures for the tile and the top
# A chain is a list of links, each a pair of instance pins: where the chain enters and where it
# leaves. A flop is {SCD Q}, a tile's own chain j is {scan_in[j] scan_out[j]}.

proc scan_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 920 "scan_chain: net $name exists already"
  }
  return $net
}

proc scan_output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [scan_net "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  }
  return [$iterm getNet]
}

# a port buffer placed at an instance, so that no chain end loads a port net directly
proc scan_port_buffer {name near input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
}

# the tie cell on a net, and any buffer between it and the loads
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
      odb::dbInst_destroy [[lindex [$input_net getITerms] 0] getInst]
      odb::dbNet_destroy $input_net
    }
  }
}

# a tied input pin freed for the chain
proc scan_free_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    remove_constant_driver $net
    odb::dbNet_destroy $net
  }
}

# Flops in horizontal bands, alternating direction, the band of the scan_out pin last and running
# towards it. The last flop is the one nearest the pin among those with at most two loads on Q and
# outside a synchronizer's first stage, so that the port path is short and fast.
proc scan_order {flops scan_out band} {
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set pin_band [expr {$pin_y / $band}]
  set order {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend order [list [expr {abs($y / $band - $pin_band)}] $x $inst]
  }
  set nearest [tcl::mathfunc::min {*}[lmap flop $order {lindex $flop 0}]]
  set towards [expr {$pin_x > [lindex [lsort -integer -index 1 $order] end 1] ? 1 : -1}]
  set order [lmap flop $order {
    lassign $flop distance x inst
    list $distance [expr {($distance - $nearest) % 2 ? -$towards * $x : $towards * $x}] $inst
  }]
  set order [lmap flop [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]] {lindex $flop 2}]

  set last ""
  set shortest ""
  foreach inst $order {
    set q_net [[$inst findITerm Q] getNet]
    if {[regexp {\.meta\$} [$inst getName]]} {
      continue
    }
    if {$q_net ne "NULL" && ([llength [$q_net getITerms]] > 3 || [llength [$q_net getBTerms]])} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$shortest eq "" || $distance < $shortest} {
      set shortest $distance
      set last $inst
    }
  }
  if {$last ne ""} {
    set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  }
  return [lmap inst $order {list [$inst findITerm SCD] [$inst findITerm Q]}]
}

# scan_in through every link in order to scan_out, with a buffer at each port
proc scan_stitch {chain links} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The port buffer that the placer added for scan_in is reused where there is one.
  set net ""
  foreach iterm [[$scan_in getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [scan_output_net [$inst findITerm X]]
    }
  }
  if {$net eq ""} {
    set net [scan_net "scan_in_buffered_$chain"]
    scan_port_buffer "scan_in_buffer_$chain" [[lindex $links 0 0] getInst] [$scan_in getNet] $net
  }

  foreach link $links {
    lassign $link input output
    scan_free_input $input
    $input connect $net
    set net [scan_output_net $output]
  }

  # The RTL ties scan_out low, so its tie cell goes.
  set out_net [$scan_out getNet]
  remove_constant_driver $out_net
  scan_port_buffer "scan_out_buffer_$chain" [[lindex $links end 1] getInst] $net $out_net
}
