# tiles and SRAMs
# Left tiles are placed R0 and right tiles MY, so every spine-facing edge faces the spine. Input SRAMs
# stand under the left column and result SRAMs under the right, each flush with its outer core edge.
# In a pair the lower SRAM is MX and the upper R0, so both pin edges face the channel between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::top(core) core_x0 core_y0 core_x1 core_y1

# Macros are set in the database directly, because place_macro moves them onto the signal track grid
# and leaves slivers of rows against the core edge that the grid cannot reach.
# A tile's pins stand on its own routing tracks, so a tile is placed on the top's track grid (0.48 um
# across, 0.42 um along), where every one of its pins meets a top track at its centre.
proc fix_macro {name x y orient {x_grid 0.01} {y_grid 0.01}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  set x_step [expr {round($x_grid * $dbu)}]
  set y_step [expr {round($y_grid * $dbu)}]
  $inst setLocation [expr {round($x * $dbu / $x_step) * $x_step}] [expr {round($y * $dbu / $y_step) * $y_step}]
  $inst setPlacementStatus FIRM
}

foreach row {0 1 2} {
  set y [expr {$::top(tile_y) + $row * $::top(tile_pitch)}]
  fix_macro u_tile_l$row $::top(left_x) $y R0 0.48 0.42
  fix_macro u_tile_r$row $::top(right_x) $y MY 0.48 0.42
}

set pair_height [expr {2 * $::top(sram_height) + $::env(TCPA_SRAM_CHANNEL)}]
foreach {column x} [list ibuf $core_x0 rbuf [expr {$core_x1 - $::top(sram_width)}]] {
  foreach index {0 1 2 3} {
    set pair [expr {$index / 2}]
    set y [expr {$::top(sram_y) + $pair * ($pair_height + 2 * $::env(TCPA_SRAM_HALO))}]
    if {$index % 2} {
      set y [expr {$y + $::top(sram_height) + $::env(TCPA_SRAM_CHANNEL)}]
    }
    set name ""
    foreach inst [$block getInsts] {
      if {[string match u_${column}${index}?* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set name [$inst getName]
      }
    }
    fix_macro $name $x $y [expr {$index % 2 ? "R0" : "MX"}]
  }
}

# halos as placement blockages, and the plain channels between stacked tiles
proc block_area {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq "tcpa_tile" ? $::env(TCPA_TILE_HALO) : $::env(TCPA_SRAM_HALO)}]
  set box [$inst getBBox]
  block_area [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]
}
foreach side {l r} {
  foreach row {0 1} {
    set below [[$block findInst u_tile_$side$row] getBBox]
    set above [[$block findInst u_tile_$side[expr {$row + 1}]] getBBox]
    block_area [expr {double([$below xMin]) / $dbu}] [expr {double([$below yMax]) / $dbu}] \
      [expr {double([$above xMax]) / $dbu}] [expr {double([$above yMin]) / $dbu}]
  }
}
