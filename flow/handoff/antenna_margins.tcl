# the flow's antenna checker on the net of every input pin, one verbose report
read_db $::env(TCPA_DB)
set report [open $::env(TCPA_MARGINS) w]
set part $::env(TCPA_MARGINS).net
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  file delete $part
  check_antennas -net [$net getName] -verbose -report_file $part
  if {[file exists $part]} {
    set channel [open $part]
    puts -nonewline $report [read $channel]
    close $channel
  }
  incr count
}
file delete $part
close $report
puts "antenna_margins: $count input nets checked"
