# antenna figures of a few pins by hand, for comparison with lef_antenna.py
# Cell and macro figures are read from the LEF text, segments are rebuilt from the decoder's points and
# cell pin shapes are taken from the placed instance, where the script reads the database's antenna
# models, its path iterator and the masters' shapes. Only the patch offsets are read the same way.
read_db $::env(TCPA_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# antenna statements of every pin in the LEFs, by master and pin
set statements [dict create]
foreach lef $::env(TCPA_LEFS) {
  set channel [open $lef]
  set master ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {$master ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set statements [list $master $pin] {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\w+)\s+([-0-9.eE+]+)\s*(?:LAYER\s+(\S+))?\s*;} $line -> key value layer]} {
      dict lappend statements [list $master $pin] [list $key $value $layer]
    }
  }
  close $channel
}

proc union_area {rects} {
  set edges [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low >= $top} {
        set area [expr {$area + ($right - $left) * ($high - $low)}]
        set top $high
      } elseif {$high > $top} {
        set area [expr {$area + ($right - $left) * ($high - $top)}]
        set top $high
      }
    }
  }
  return $area
}

proc add_rect {layer x0 y0 x1 y1} {
  upvar shapes shapes
  dict lappend shapes [$layer getName] [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

set table [open $::env(TCPA_HAND_TABLE) w]
foreach name $::env(TCPA_HAND_PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "$name: neither a block pin nor an instance pin"
    }
    set net [$iterm getNet]
  }
  set gate 0.0
  set diff 0.0
  set shapes [dict create]
  set extra [dict create]

  # gates and diffusions
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $statements [list [$master getName] $pin]]} {
      error "$name: [$master getName]/$pin is in no LEF given"
    }
    set gates {0.0}
    set diffs {0.0}
    foreach statement [dict get $statements [list [$master getName] $pin]] {
      lassign $statement key value layer
      switch $key {
        ANTENNAGATEAREA { lappend gates $value }
        ANTENNADIFFAREA { lappend diffs $value }
        ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
          set before [expr {[dict exists $extra $layer] ? [dict get $extra $layer] : 0.0}]
          dict set extra $layer [expr {$before + $value}]
        }
      }
    }
    set gate [expr {$gate + [tcl::mathfunc::max {*}$gates]}]
    set diff [expr {$diff + [tcl::mathfunc::max {*}$diffs]}]
    if {[$master getType] ne "BLOCK"} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        add_rect $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }

  # block pin shapes
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # wire, rebuilt from the decoder's points
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$last ne "" && !$virtual && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
          lassign $last x0 y0 ext0
          if {$x == $x0} {
            lassign [lsort -integer -index 0 [list [list $y $ext] [list $y0 $ext0]]] low high
            add_rect $layer [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] \
              [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}]
          } else {
            lassign [lsort -integer -index 0 [list [list $x $ext] [list $x0 $ext0]]] low high
            add_rect $layer [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] \
              [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}]
          }
        }
        set last [list $x $y $ext]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        foreach box [$via getBoxes] {
          add_rect [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        if {![llength $patches]} {
          error "$name: more patches decoded than encoded"
        }
        set patches [lassign $patches patch]
        lassign $patch dx0 dy0 dx1 dy1
        lassign $last x y
        add_rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
      }
    }
  }

  if {$wire ne "NULL" && [llength $patches]} {
    error "$name: [llength $patches] patches not decoded"
  }

  set row [format "%s gate=%.6f diff=%.6f" $name $gate $diff]
  set layers [lsort -unique [concat [dict keys $shapes] [dict keys $extra]]]
  foreach layer $layers {
    set area 0.0
    if {[dict exists $shapes $layer]} {
      set area [expr {double([union_area [dict get $shapes $layer]]) / $units / $units}]
    }
    if {[dict exists $extra $layer]} {
      set area [expr {$area + [dict get $extra $layer]}]
    }
    append row [format " %s=%.6f" $layer $area]
  }
  puts $table $row
  puts $row
}
close $table
