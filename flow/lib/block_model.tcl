# timing model of a hardened block, one corner and one mode a session
# write_timing_model gives scalar checks at a clock of zero slew, one arc for the early and the late
# clock-to-output delay, and leaves out set_timing_derate. The arcs are therefore timed here with
# OpenSTA itself, port by port, over tables of clock slew and data slew or load, and
# block_model.py puts them into the pin list that write_timing_model writes.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

set corner [setting TCPA_MODEL_CORNER]
set out [setting TCPA_MODEL_OUT]
file mkdir $out
foreach lib [setting TCPA_MODEL_LIBS] {
  read_liberty $lib
}
read_db [setting TCPA_MODEL_DB]

# parasitics of the corner
# Sign-off's own extraction is already of the corner; the flow's nominal one is scaled to it. The
# timer takes a port load that changes after the parasitics are read only once they are read again,
# so every change of load is followed by this.
source [file dirname [info script]]/corner_parasitics.tcl
proc read_parasitics {} {
  if {[setting TCPA_MODEL_SPEF_NOMINAL 0]} {
    read_corner_spef [setting TCPA_MODEL_SPEF] $::corner $::out
  } else {
    read_spef [setting TCPA_MODEL_SPEF]
  }
}
read_parasitics

# pin list and skeleton
# Clocks have no driving cell, since write_timing_model would count it into every arc. Each port
# is timed against each clock on its own, with a period longer than any path.
set clocks [setting TCPA_MODEL_CLOCKS]
set period 50.0
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
set_propagated_clock [all_clocks]
write_timing_model -library_name [setting TCPA_MODEL_LIBRARY] -cell_name [setting TCPA_MODEL_CELL] $out/skeleton.lib
if {[setting TCPA_MODEL_LEF none] ne "none"} {
  write_abstract_lef -bloat_occupied_layers [setting TCPA_MODEL_LEF]
}

# the mode
set held {}
foreach case [setting TCPA_MODEL_CASES none] {
  if {$case eq "none"} {
    continue
  }
  lassign [split $case =] port value
  set_case_analysis $value [get_ports $port]
  lappend held $port
}

# on-chip variation, as sign-off applies it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni $held && $name ni {VDD VSS}} {
    lappend inputs $name
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $inputs]
  set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}

# Asynchronous resets are bounded without the clock's latency, as the block's own constraints bound
# them, so their checks leave the tree out.
set asynchronous [setting TCPA_MODEL_ASYNCHRONOUS none]
if {$asynchronous ne "none"} {
  set_max_delay $period -ignore_clock_latency -from [get_ports $asynchronous]
  set_false_path -hold -from [get_ports $asynchronous]
}

set clock_slews [setting TCPA_MODEL_CLOCK_SLEWS]
set data_slews [setting TCPA_MODEL_DATA_SLEWS]
set loads [setting TCPA_MODEL_LOADS]
set arcs [open $out/arcs.tsv w]
puts $arcs "# corner $corner period $period"
puts $arcs "index\tclock_slew\t[join $clock_slews { }]"
puts $arcs "index\tdata_slew\t[join $data_slews { }]"
puts $arcs "index\tload\t[join $loads { }]"
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
puts $arcs [format "outline\t%.3f" [expr {double([$die dx]) * [$die dy] / $units / $units}]]

proc worst {side args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

puts "[clock format [clock seconds] -format %T] timing the checks"

# checks at input pins
# setup = period - slack with the data launched at the clock pin's edge, hold = -slack
set_load 0 [get_ports $outputs]
read_parasitics
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clocks]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $inputs]
    foreach port $inputs {
      foreach clock $clocks {
        foreach edge {rise fall} {
          set setup [worst max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
          set hold [worst min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
          if {$setup ne ""} {
            puts $arcs [format "setup\t%s\t%s\t%s\t%s\t%s\t%.5f" $port $clock $edge $clock_slew $data_slew \
              [expr {$period - $setup}]]
          }
          if {$hold ne ""} {
            puts $arcs [format "hold\t%s\t%s\t%s\t%s\t%s\t%.5f" $port $clock $edge $clock_slew $data_slew \
              [expr {-$hold}]]
          }
        }
      }
    }
  }
}

# clock to output
puts "[clock format [clock seconds] -format %T] timing the outputs"
# late = period - slack, early = slack, with the output delay at zero
set_input_transition [lindex $data_slews 0] [get_ports $inputs]
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clocks]
    foreach port $outputs {
      foreach clock $clocks {
        foreach edge {rise fall} {
          set late [worst max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
          set early [worst min -from [get_clocks $clock] -${edge}_to [get_ports $port]]
          if {$late eq "" || $early eq ""} {
            continue
          }
          set slew [get_property [get_ports $port] slew_max_$edge]
          puts $arcs [format "delay\t%s\t%s\t%s\t%s\t%s\t%.5f\t%.5f\t%.5f" $port $clock $edge $clock_slew $load \
            [expr {$period - $late}] $early $slew]
        }
      }
    }
  }
}

# clock tree paths: earliest and latest arrival at the registers on port paths
# Startpoints and endpoints of every port path are taken, macros left out.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set registers {}
foreach port $inputs {
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $end endpoint]]]
    if {[dict exists $clock_pins $cell]} {
      dict set registers $cell 1
    }
  }
}
foreach port $outputs {
  foreach end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $end startpoint]]]
    if {[dict exists $clock_pins $cell]} {
      dict set registers $cell 1
    }
  }
}
if {![dict size $registers]} {
  error "no register on a port path"
}
# earliest and latest arrival at those registers by clock and edge, the fall edge less half a period
proc tree_arrivals {} {
  set arrivals {}
  foreach cell [dict keys $::registers] {
    set pin [dict get $::clock_pins $cell]
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    foreach edge {rise fall} {
      foreach side {min max} {
        set value [get_property $pin arrival_${side}_$edge]
        if {$edge eq "fall"} {
          set value [expr {$value - $::period / 2}]
        }
        if {abs($value) < 1e6} {
          dict lappend arrivals "$clock $edge $side" $value
        }
      }
    }
  }
  set rows {}
  dict for {key values} $arrivals {
    lassign $key clock edge side
    set value [expr {$side eq "min" ? [::tcl::mathfunc::min {*}$values] : [::tcl::mathfunc::max {*}$values]}]
    lappend rows [list $clock $edge $side $value [llength $values]]
  }
  return $rows
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clocks]
  foreach row [tree_arrivals] {
    lassign $row clock edge side value count
    puts $arcs [format "tree\t%s\t%s\t%s\t%s\t%.5f\t%d" $clock $edge $side $clock_slew $value $count]
  }
}

# the same trees behind the specification's port driver
# A view's clock pin is a lumped capacitance, so a driver there misses the shielding of the long
# net behind the pin. These arrivals let block_model.py shift the arcs to what the driver gives.
# The checks are timed once more with the driver on every input, and the outputs into the
# specification's load, for the same shift of each table.
set driver [setting TCPA_MODEL_CLOCK_DRIVER none]
if {$driver ne "none"} {
  lassign [split $driver /] driver_cell driver_pin
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [get_ports $clocks]
  foreach row [tree_arrivals] {
    lassign $row clock edge side value
    puts $arcs [format "driven\t%s\t%s\t%s\t%s\t%.5f" $clock $edge $side $driver $value]
  }
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [get_ports $inputs]
  foreach port $inputs {
    foreach clock $clocks {
      foreach edge {rise fall} {
        set setup [worst max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        set hold [worst min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        if {$setup ne ""} {
          puts $arcs [format "driven_setup\t%s\t%s\t%s\t%.5f" $port $clock $edge [expr {$period - $setup}]]
        }
        if {$hold ne ""} {
          puts $arcs [format "driven_hold\t%s\t%s\t%s\t%.5f" $port $clock $edge [expr {-$hold}]]
        }
      }
    }
  }
  set_load [setting TCPA_MODEL_PORT_LOAD] [get_ports $outputs]
  read_parasitics
  puts $arcs "port_load\t[setting TCPA_MODEL_PORT_LOAD]"
  foreach port $outputs {
    foreach clock $clocks {
      foreach edge {rise fall} {
        set late [worst max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        set early [worst min -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        if {$late ne "" && $early ne ""} {
          puts $arcs [format "driven_delay\t%s\t%s\t%s\t%.5f\t%.5f" $port $clock $edge [expr {$period - $late}] $early]
        }
      }
    }
  }
  foreach port [lsort -unique [concat $asynchronous]] {
    if {$port ne "none"} {
      puts $arcs "asynchronous\t$port"
    }
  }
}
puts $arcs "end"
puts "[clock format [clock seconds] -format %T] model arcs written"
close $arcs
