# core outline from the synthesized cells
# Flops count at the area of their scan twins and every tie cell once per load, because scan
# replacement and tie repair come after the outline is fixed. ABC's buffers are removed in this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [llength [[$iterm getNet] getITerms]]
        incr loads -1
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if {$twin ne "NULL" && [$twin getName] ne $name} {
    incr flops
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# 1.4:1 core at the starting utilization, on whole sites and rows
set aspect $::env(TCPA_CORE_ASPECT)
set core_area [expr {($cell_area + $scan_growth) * 100.0 / $::env(TCPA_CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# The margin is whole tracks on both axes, so that pin and track grids start on the die edge.
lassign $::env(TCPA_CORE_MARGIN) margin_x margin_y
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set summary [format "cells %.0f um2, scan growth %.0f um2 over %d flops; core %.2f x %.2f um (%d rows),\
 aspect %.3f, utilization %.1f%%; die %s" $cell_area $scan_growth $flops $core_width $core_height $rows \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}] \
  $::env(DIE_AREA)]
set report [open $::env(REPORTS_DIR)/core_size.txt w]
puts $report $summary
close $report
utl::info FLW 900 "core_size: $summary"
