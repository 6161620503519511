# instance and blockage boxes of a placed database, in database units
read_db $::env(TCPA_DB)
set block [ord::get_db_block]
set out [open $::env(TCPA_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# cells that match a pattern of TCPA_GROUP are drawn in a second colour
set group [expr {[info exists ::env(TCPA_GROUP)] ? $::env(TCPA_GROUP) : ""}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    foreach pattern $group {
      if {[string match $pattern [$inst getName]]} {
        set kind group
      }
    }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
