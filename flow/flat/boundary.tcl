# worst setup and hold slack through every signal pin of the six tiles, one corner and mode a session
# Flat: both netlists with both extractions. Views: the top with the tiles' Liberty, as sign-off reads it.
proc input_file {name} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 1 || ![file isfile $::env($name)]} {
    error "$name: no such file: [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
  }
  return $::env($name)
}

set kind $::env(BOUNDARY_KIND)
if {$kind ni {flat views}} {
  error "BOUNDARY_KIND must be flat or views, not $kind"
}
read_liberty [input_file BOUNDARY_STDCELL_LIB]
read_liberty [input_file BOUNDARY_SRAM_LIB]
if {$kind eq "flat"} {
  read_verilog [input_file BOUNDARY_TILE_NETLIST]
} else {
  read_liberty [input_file BOUNDARY_TILE_LIB]
}
read_verilog [input_file BOUNDARY_TOP_NETLIST]
link_design tcpa_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == tcpa_tile" *] {get_full_name $cell}]]
if {$tiles ne {u_tile_l0 u_tile_l1 u_tile_l2 u_tile_r0 u_tile_r1 u_tile_r2}} {
  error "tcpa_top holds the tiles '$tiles'"
}

# parasitics before the constraints, whose budgets take the mean clock arrival when they are read
read_spef [input_file BOUNDARY_TOP_SPEF]
if {$kind eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile [input_file BOUNDARY_TILE_SPEF]
  }
}
set ::clock_tree_built 1
read_sdc [input_file BOUNDARY_SDC]

# the pins that carry a boundary path
# Slack is taken from the worst path through them, since a pin's own slack leaves out the clock
# reconvergence pessimism removal.
# In the flat netlist a tile input is read through the leaf loads of its net inside the tile, and an
# output through the leaf driver there, which the tile's port buffers make the only ones.
proc boundary_pins {tile port direction} {
  if {$::kind eq "views"} {
    return [get_pins $tile/$port]
  }
  set net [get_nets -quiet $tile/$port]
  if {$net eq ""} {
    error "no net $tile/$port inside the tile"
  }
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_hierarchical] || [file dirname [get_full_name $pin]] eq "."} {
      continue
    }
    set pin_direction [get_property $pin direction]
    if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
      lappend leaves $pin
    }
  }
  if {![llength $leaves]} {
    error "no leaf $direction pin on $tile/$port"
  }
  return $leaves
}

set tile_cell [lindex [get_cells u_tile_l0] 0]
set ports {}
foreach pin [get_pins -of_objects $tile_cell] {
  set name [get_property $pin lib_pin_name]
  if {$kind eq "flat"} {
    set name [file tail [get_full_name $pin]]
  }
  if {$name in {clk VDD VSS}} {
    continue
  }
  lappend ports [list $name [get_property $pin direction]]
}

set rows [open $::env(BOUNDARY_OUT).new w]
puts $rows "# $kind $::env(BOUNDARY_CORNER) $::env(BOUNDARY_MODE)"
foreach tile $tiles {
  foreach entry $ports {
    lassign $entry port direction
    set slacks {}
    set pins [boundary_pins $tile $port $direction]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
    }
    puts $rows [join [list $tile/$port $direction {*}$slacks] \t]
  }
}
puts $rows "end"
close $rows
file rename -force $::env(BOUNDARY_OUT).new $::env(BOUNDARY_OUT)
puts "boundary slacks written: [llength $tiles] tiles, [llength $ports] pins each"
