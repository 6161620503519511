# SRAM clocks
# The SRAM clock pins are held off the tree while it is built, so that the tree builder does not
# balance them with the tiles' clock pins. Each SRAM then gets a branch of two buffers, one beside a
# tree buffer and one at its clock pins, and the branch is moved along the tree until the SRAM is
# clocked about 0.7 ns before the mean arrival at the registers on clk.
set sram_lead 0.7
set sram_tolerance 0.06
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc sram_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean arrival at the registers on clk
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq "" || [get_property [lindex [get_property $pin clocks] 0] name] ne "clk"} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]
set sram_target [expr {$register_mean - $sram_lead}]
utl::info FLW 950 [format "sram_clock: %d registers on clk, mean arrival %.3f ns, SRAM target %.3f ns" \
  $count $register_mean $sram_target]

# tree buffers and their output arrivals
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
    continue
  }
  lappend taps [list $inst [sram_clock_arrival [$inst getName]/X]]
}

# the nearest tree buffer whose output arrives within 0.1 ns of the wanted time and can take a load
proc sram_clock_tap {taps wanted x y} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap inst arrival
    if {abs($arrival - $wanted) > 0.1 || [llength [[[$inst findITerm X] getNet] getITerms]] > 8} {
      continue
    }
    lassign [$inst getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach sram [lsort [dict keys $::tcpa_sram_clock_pins]] {
  set inst [$block findInst $sram]
  set name [string map {. _} $sram]
  set pins [dict get $::tcpa_sram_clock_pins $sram]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
  }

  # branch: tree buffer, buffer beside it, wire, buffer at the pins
  set feed [odb::dbInst_create $block $buffer_master sram_clkfeed_$name]
  set drive [odb::dbInst_create $block $buffer_master sram_clkbuf_$name]
  set feed_net [odb::dbNet_create $block sram_clkfeed_net_$name]
  set drive_net [odb::dbNet_create $block sram_clk_net_$name]
  $feed_net setSigType CLOCK
  $drive_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  [$drive findITerm A] connect $feed_net
  [$drive findITerm X] connect $drive_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $drive_net
  }
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED

  # start 0.45 ns ahead for the branch, then correct by the measured error
  set wanted [expr {$sram_target - 0.45}]
  for {set round 0} {$round < 4} {incr round} {
    set tap [sram_clock_tap $taps $wanted $x $y]
    if {$tap eq ""} {
      utl::error FLW 952 [format "sram_clock: no tree buffer near %.3f ns for %s" $wanted $sram]
    }
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$tap findITerm X] getNet]
    $feed setLocation {*}[$tap getLocation]
    $feed setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [sram_clock_arrival $sram/[lindex $pins 0]]
    set error [expr {$arrival - $sram_target}]
    utl::info FLW 953 [format "sram_clock: %s from %s, %.3f ns, %+.3f ns from the target" $sram [$tap getName] $arrival $error]
    if {abs($error) <= $sram_tolerance} {
      break
    }
    set wanted [expr {$wanted - $error}]
  }
}
