# die from the tile and SRAM outlines
# West to east: left tiles over the input SRAMs, the spine, right tiles over the result SRAMs.
# South to north: the pin strip, two SRAM pairs with a logic channel inside each pair, then three
# tile rows with plain channels between them.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [$db findMaster tcpa_tile]
set sram [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set ::top(tile_width) [expr {double([$tile getWidth]) / $dbu}]
set ::top(tile_height) [expr {double([$tile getHeight]) / $dbu}]
set ::top(sram_width) [expr {double([$sram getWidth]) / $dbu}]
set ::top(sram_height) [expr {double([$sram getHeight]) / $dbu}]
lassign $::env(TCPA_CORE_MARGIN) margin_x margin_y

# foot: pair channels face the pins, and the pairs meet back to back past a double halo
set ::top(sram_y) [expr {$margin_y + $::env(TCPA_SOUTH_STRIP)}]
set pair_height [expr {2 * $::top(sram_height) + $::env(TCPA_SRAM_CHANNEL)}]
set foot [expr {2 * $pair_height + 2 * $::env(TCPA_SRAM_HALO)}]
set ::top(tile_y) [expr {$::top(sram_y) + $foot + $::env(TCPA_TILE_CHANNEL)}]

# tile rows on whole rows of cells so that every channel is the same
# The tie cells that hold the array-edge link inputs need rows of their own next to those pins, so a
# margin is left above row 2 and outside the outer tile edges.
set tie_margin $::env(TCPA_TIE_MARGIN)
set row_height 3.78
set pitch [expr {$::top(tile_height) + $::env(TCPA_TILE_CHANNEL)}]
set ::top(tile_pitch) [expr {floor($pitch / $row_height) * $row_height}]
set core_top [expr {$::top(tile_y) + 2 * $::top(tile_pitch) + $::top(tile_height) + $tie_margin}]
set core_height [expr {ceil(($core_top - $margin_y) / $row_height) * $row_height}]

set site 0.48
set core_width [expr {2 * ($::top(tile_width) + $tie_margin) + $::env(TCPA_SPINE_WIDTH)}]
set core_width [expr {ceil($core_width / $site) * $site}]
set ::top(left_x) [expr {$margin_x + $tie_margin}]
set ::top(right_x) [expr {$margin_x + $core_width - $tie_margin - $::top(tile_width)}]
set ::top(core) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set ::env(CORE_AREA) $::top(core)
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
utl::info FLW 930 "top_size: die $::env(DIE_AREA), core $::env(CORE_AREA)"
