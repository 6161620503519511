# worst setup and hold slack at every signal port of a top view in the chip wrapper, one mode and corner
foreach lib $::env(TCPA_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TCPA_WRAPPER)
link_design tcpa_chip

# hand-off SDC of the mode and corner
# Exceptions on the block's inner cells and pins are left out, since the view has none. The derates
# stay: they reach the drivers at the ports and the view's clock-to-output arcs, as in sign-off.
set file [open $::env(TCPA_SDC)]
set text [read $file]
close $file
set command ""
set applied 0
set dropped {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set body [string trim $command]
  set command ""
  if {$body eq "" || [string index $body 0] eq "#"} {
    continue
  }
  set name [lindex [regexp -inline {^\S+} $body] 0]
  if {[regexp {get_cells|get_pins} $body]} {
    lappend dropped $name
    continue
  }
  uplevel #0 $body
  incr applied
}
if {[string trim $command] ne ""} {
  error "$::env(TCPA_SDC): incomplete command at end of file"
}
puts "$::env(TCPA_SDC): $applied commands applied, [llength $dropped] left out ([lsort -unique $dropped])"
# The arcs start at the clock pin and carry the block's own tree, so the wrapper's clock is propagated
# with no tree of its own.
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] slack_table.tcl]
write_slack_table $::env(TCPA_SLACKS)
