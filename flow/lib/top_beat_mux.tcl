# beat multiplexer beside the result column
# The placer sees no cost in running straight across an SRAM, so it pulled the gates that join the
# two result pairs' read data into the lower pair's channel, and the upper pair's data then had no
# way there but over the lower SRAMs. They are held west of the result column, between the two
# channel mouths, while the rest is placed around them, and released before legalization. The file
# is sourced ahead of global placement and again ahead of resizing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gates on the read-data register outputs, in bit order
set bits {}
foreach net [$block getNets] {
  if {![regexp {^u_result_reader\.data_q\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      lappend bits [list [expr {$bit % 64}] $inst]
    }
  }
}
set gates {}
foreach pair [lsort -integer -index 0 $bits] {
  if {[lindex $pair 1] ni $gates} {
    lappend gates [lindex $pair 1]
  }
}

if {[[lindex $gates 0] getPlacementStatus] eq "FIRM"} {
  foreach inst $gates {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 934 "top_beat_mux: [llength $gates] gates released"
  return
}

# two columns on whole rows and sites, from the lower pair's channel to the upper pair's
set lower [[$block findInst u_rbuf0.u_macro] getBBox]
set upper [[$block findInst u_rbuf3.u_macro] getBBox]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set east [expr {[$lower xMin] - round(($::env(TCPA_SRAM_HALO) + 10) * $dbu)}]
set columns [list $east [expr {$east - round(20 * $dbu)}]]
set rows [expr {([llength $gates] + 1) / 2}]
set step [expr {([$upper yMin] - [$lower yMax]) / $rows}]

set index 0
foreach inst $gates {
  set x [lindex $columns [expr {$index % 2}]]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$lower yMax] + ($index / 2) * $step + $step / 2}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 933 "top_beat_mux: [llength $gates] gates held west of the result column"
