# scan chains by location
# Flops are split at the median y, one chain per scan_in port from the south, and each chain runs
# over horizontal bands towards its scan_out pin on the east edge.
source $::env(TCPA_FLOW)/lib/scan_chain.tcl
set block [ord::get_db_block]
set band [expr {round(15.12 * [$block getDbUnitsPerMicron])}]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list [lindex [$inst getLocation] 1] $inst]
  }
}
set flops [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 1}]
set chains $::env(TCPA_SCAN_CHAINS)
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  scan_stitch $chain [scan_order $members [$block findBTerm "scan_out\[$chain\]"] $band]
  utl::info FLW 921 "scan_stitch: chain $chain has [llength $members] flops"
}
