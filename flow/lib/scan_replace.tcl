# scan flops
# scan_replace stops on this kit once the power grid exists, so flops are swapped at the floorplan.
# Every scan enable goes to scan_en now, and the scan data pins are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr swapped
}
utl::info FLW 910 "scan_replace: $swapped scan flops on scan_en"
