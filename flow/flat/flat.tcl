# flat timing of tcpa_top with its six tiles, one corner and one mode a session
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {[llength $::env($name)] != 1 || ![file isfile $::env($name)]} {
    error "$name: no such file: $::env($name)"
  }
  return $::env($name)
}

file mkdir $out
set summary [open $out/summary.part w]
proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}
record corner $::env(FLAT_CORNER)
record mode $::env(FLAT_MODE)
record valid [expr {!$development}]

# both levels
read_liberty [input_file FLAT_STDCELL_LIB]
read_liberty [input_file FLAT_SRAM_LIB]
read_verilog [input_file FLAT_TILE_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design tcpa_top
puts "[clock format [clock seconds] -format %T] linked"

set tiles {}
set top_cells {}
set srams {}
foreach cell [get_cells *] {
  switch [get_property $cell ref_name] {
    tcpa_tile {
      lappend tiles [get_full_name $cell]
    }
    RM_IHPSG13_2P_256x32_c2_bm_bist {
      lappend srams $cell
      lappend top_cells $cell
    }
    default {
      lappend top_cells $cell
    }
  }
}
set tiles [lsort $tiles]
if {$tiles ne {u_tile_l0 u_tile_l1 u_tile_l2 u_tile_r0 u_tile_r1 u_tile_r2}} {
  error "tcpa_top holds the tiles '$tiles', not u_tile_l0..2 and u_tile_r0..2"
}
if {[llength $srams] != 8} {
  error "tcpa_top holds [llength $srams] SRAMs, not 8"
}

# parasitics
# They are read before the SDC, since its port budgets take the mean clock arrival when it is read.
if {$development} {
  record top_spef none
} else {
  set top_spef [input_file FLAT_TOP_SPEF]
  read_spef $top_spef
  record top_spef $top_spef
}
set tile_spef [input_file FLAT_TILE_SPEF]
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
record tile_spef $tile_spef

# constraints, with every clock period scaled for the short-period case
set scale 1.0
if {[info exists ::env(FLAT_PERIOD_SCALE)] && $::env(FLAT_PERIOD_SCALE) ne ""} {
  set scale $::env(FLAT_PERIOD_SCALE)
}
if {$scale != 1.0} {
  rename ::create_clock ::flat_create_clock
  proc ::create_clock {args} {
    foreach option {-period -waveform} {
      set index [lsearch -exact $args $option]
      if {$index >= 0} {
        set values {}
        foreach value [lindex $args [expr {$index + 1}]] {
          lappend values [expr {$value * $::scale}]
        }
        lset args [expr {$index + 1}] $values
      }
    }
    uplevel 1 [list ::flat_create_clock {*}$args]
  }
}
record period_scale $scale
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
puts "[clock format [clock seconds] -format %T] constraints read"
record clk_period [get_property [get_clocks clk] period]

# register clock pins on clk, all rising-edge, the SRAMs apart
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend register_pins $pin
  }
}
if {[llength [all_registers -fall_clock clk -clock_pins]] > 0} {
  error "registers clocked on the falling edge of clk are not grouped by this script"
}
if {[llength [all_registers -clock clk -level_sensitive -clock_pins]] > 0} {
  error "latches on clk are not grouped by this script"
}
set sram_clock_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
      lappend sram_clock_pins $pin
    }
  }
}
if {[llength $sram_clock_pins] != 16} {
  error "found [llength $sram_clock_pins] SRAM clock pins, not 16"
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::tiles} {
    return $head
  }
  return top
}

# early and late arrival of the rising edge, or nothing where constants stop the clock
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]: $early $late"
  }
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [list $early $late]
}

# ideal where a latency set on a pin above it stands for the tree
proc clock_kind {pin} {
  set kind propagated
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[string match "*(clock ideal)*" [[$paths next] tag]]} {
      set kind ideal
    }
  }
  $paths finish
  return $kind
}

# the register that drives a net through buffers only, or nothing
proc driving_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [file dirname [get_full_name $driver]]
    if {[dict exists $::register_cells $cell]} {
      return $cell
    }
    set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [$inputs net]
  }
  return ""
}

# bad inputs for the skew check
# The late tile gets its shift on top of the extracted delay of every wire into its clock pin, so
# its tree stays propagated. The other gets a latency on its clock pin, which OpenSTA applies to
# the checks below the pin as an ideal clock and leaves out of the propagated arrivals.
sta::worst_slack_cmd max
if {[info exists ::env(FLAT_LATE_TILE)] && $::env(FLAT_LATE_TILE) ne ""} {
  set late_tile $::env(FLAT_LATE_TILE)
  set shift $::env(FLAT_LATE_NS)
  set wires 0
  foreach load [get_pins -of_objects [get_nets $late_tile/clk]] {
    if {[$load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    foreach edge [get_timing_edges -to $load] {
      set from [get_property $edge from_pin]
      foreach side {min max} {
        foreach transition {rise fall} {
          set delay [get_property $edge delay_${side}_$transition]
          set_assigned_delay -net -$side -$transition -from $from -to $load [expr {$delay + $shift}]
        }
      }
      incr wires
    }
  }
  if {$wires == 0} {
    error "no wire into the clock pin of $late_tile"
  }
  record late_tile $late_tile $shift $wires
}
if {[info exists ::env(FLAT_IDEAL_TILE)] && $::env(FLAT_IDEAL_TILE) ne ""} {
  set ideal_tile $::env(FLAT_IDEAL_TILE)
  set total 0.0
  set count 0
  foreach pin $register_pins {
    set arrival [clock_arrival $pin]
    if {[level_of [get_full_name $pin]] eq $ideal_tile && $arrival ne ""} {
      set total [expr {$total + [tcl::mathop::+ {*}$arrival] / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers on clk in $ideal_tile"
  }
  set latency [expr {$total / $count + $::env(FLAT_LATE_NS)}]
  set_clock_latency $latency [get_pins $ideal_tile/clk]
  record ideal_tile $ideal_tile [format %.4f $latency]
}

# annotation
# Each unannotated driver is listed under its count, and each partially annotated one with its
# loads that have no parasitics. Drivers that reach no load, such as the tree's dummy loads, are
# left out of the count.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set channel [open $out/annotation.txt w]
puts $channel $annotation
close $channel
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $second < $first} {
  error "report_parasitic_annotation gave no counts"
}
set counts {unannotated 0 unannotated_in_tiles 0 unconnected 0 partial 0 partial_in_tiles 0}
foreach line [lrange $lines [expr {$first + 1}] [expr {$second - 1}]] {
  if {[string trim $line] eq ""} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" && [get_ports -quiet [string trim $line]] eq ""} {
    error "unannotated driver not found: $line"
  }
  if {$pin ne "" && [$pin net] eq "NULL"} {
    dict incr counts unconnected
    continue
  }
  # a driver whose net reaches no load, such as an SRAM's unused read port or an unread input
  set net [expr {$pin ne "" ? [$pin net] : [get_nets -quiet [string trim $line]]}]
  if {$net ne "" && $net ne "NULL" && ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]] &&
      ![llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
    dict incr counts unconnected
    continue
  }
  dict incr counts unannotated
  if {[level_of [string trim $line]] ne "top"} {
    dict incr counts unannotated_in_tiles
  }
}
# A partial driver counts inside a tile when its net stays there. In a development run the top's
# part of every net that leaves a tile has no parasitics.
set tile_ports [dict create]
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    dict set tile_ports [get_full_name $pin] 1
  }
}
foreach line [lrange $lines [expr {$second + 1}] end] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  dict incr counts partial
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    error "partially annotated driver not found: $name"
  }
  if {$pin ne "" && [level_of $name] ne "top" && ![dict exists $tile_ports [get_full_name [$pin net]]]} {
    dict incr counts partial_in_tiles
  }
}
dict for {name count} $counts {
  record $name $count
}
puts "[clock format [clock seconds] -format %T] annotation read"

# whole design
set sides $::env(FLAT_SIDES)
foreach side $sides {
  record overall $side [format %.4f [sta::worst_slack -$side]] [format %.4f [total_negative_slack -$side]]
}
puts "[clock format [clock seconds] -format %T] overall slack"

# path classes
# Each class is a path group from its start cells to its end cells, and the classes do not
# overlap, so every path falls in exactly one. Paths left in the clock groups are counted too.
set tile_cells [dict create]
set all_tile_cells {}
foreach tile $tiles {
  dict set tile_cells $tile [get_cells $tile/*]
  lappend all_tile_cells {*}[dict get $tile_cells $tile]
}
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]
set classes {}
foreach tile $tiles {
  set others {}
  foreach other $tiles {
    if {$other ne $tile} {
      lappend others {*}[dict get $tile_cells $other]
    }
  }
  group_path -name inside/$tile -from [dict get $tile_cells $tile] -to [dict get $tile_cells $tile]
  group_path -name tile_to_tile/$tile -from [dict get $tile_cells $tile] -to $others
  lappend classes inside/$tile tile_to_tile/$tile
}
group_path -name spine/from_tiles -from $all_tile_cells -to $top_to
group_path -name spine/to_tiles -from $top_from -to $all_tile_cells
group_path -name inside_top/top -from $top_from -to $top_to
lappend classes spine/from_tiles spine/to_tiles inside_top/top

set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set report_options {-fields {slew cap fanout} -digits 3}
sta::parse_report_path_options flat report_options full_clock_expanded 0
set port_registers [dict create]

foreach side $sides {
  set report $out/paths_$side.txt
  close [open $report w]
  set class_worst [dict create]
  foreach group $classes {
    lassign [split $group /] class part
    set paths [find_timing_paths -path_delay $side -path_group $group \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
        dict set worst $end $slack
      }
      if {![dict exists $class_worst $end] || $slack < [dict get $class_worst $end]} {
        dict set class_worst $end $slack
      }
      # registers that paths from outside a tile enter
      if {$class in {tile_to_tile spine} && [level_of $end] ne "top" && ![dict exists $async_pins $end]} {
        dict set port_registers [file dirname $end] 1
      }
    }
    set wns ""
    set tns 0.0
    set violating 0
    dict for {end slack} $worst {
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violating
      }
    }
    if {$wns eq ""} {
      record class $side $class $part none 0 0 0
    } else {
      record class $side $class $part [format %.4f $wns] [format %.4f $tns] [dict size $worst] $violating
    }
    sta::redirect_file_append_begin $report
    sta::report_line "==== $class $part: [dict size $worst] endpoints, worst slack $wns"
    sta::report_path_ends [lrange $paths 0 4]
    sta::redirect_file_end
  }

  # anything outside the classes
  # Every endpoint must be in some class, at the same worst slack as in all groups together.
  set unclassified 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $class_worst $end] || [get_property $path slack] < [dict get $class_worst $end] - 1e-4} {
      incr unclassified
    }
  }
  record unclassified $side $unclassified
  puts "[clock format [clock seconds] -format %T] $side classes"
}

# clock arrivals at every register on clk and every SRAM clock pin
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) eq "1"} {
  set register_cells [dict create]
  foreach pin $register_pins {
    dict set register_cells [file dirname [get_full_name $pin]] 1
  }

  # registers that drive each tile output
  set untraced 0
  foreach tile $tiles {
    foreach port [get_pins $tile/* -filter "direction == output"] {
      set register [driving_register [get_nets [get_full_name $port]]]
      if {$register eq ""} {
        incr untraced
      } else {
        dict set port_registers $register 1
      }
    }
  }
  record untraced_outputs $untraced

  # channel registers: those that drive an SRAM input or capture its read data
  set channel_registers [dict create]
  set read_clocks {}
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "B_CLK"} {
        lappend read_clocks $pin
      } elseif {[get_property $pin direction] eq "input" && $name ne "A_CLK"} {
        set register [driving_register [$pin net]]
        if {$register ne ""} {
          dict set channel_registers $register [get_full_name $sram] 1
        }
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -from $read_clocks -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $async_pins $end] && [level_of $end] eq "top"} {
      set sram [file dirname [get_full_name [get_property $path startpoint]]]
      dict set channel_registers [file dirname $end] $sram 1
    }
  }

  sta::worst_slack_cmd max
  set channel [open $out/arrivals.part w]
  foreach pin $register_pins {
    set name [get_full_name $pin]
    set register [file dirname $name]
    set level [level_of $name]
    set role register
    if {[dict exists $port_registers $register]} {
      set role port
    } elseif {[dict exists $channel_registers $register]} {
      set role channel:[join [lsort [dict keys [dict get $channel_registers $register]]] ,]
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      set role stopped
      set arrival {- -}
    }
    puts $channel [join [list $level $role $name {*}$arrival [clock_kind $pin]] \t]
  }
  foreach pin $sram_clock_pins {
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "no clock reaches $name"
    }
    puts $channel [join [list sram [file dirname $name] $name {*}$arrival [clock_kind $pin]] \t]
  }
  close $channel
  file rename -force $out/arrivals.part $out/arrivals.tsv
  puts "[clock format [clock seconds] -format %T] clock arrivals"
}

record complete
close $summary
file rename -force $out/summary.part $out/summary.tsv
