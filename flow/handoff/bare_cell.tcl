# bad input: the gate on one pin's net swapped to a copy of its cell without antenna figures
read_db $::env(TCPA_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(TCPA_PIN)]
if {$bterm eq "NULL"} {
  error "no pin $::env(TCPA_PIN)"
}

set gate ""
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
    break
  }
}
if {$gate eq ""} {
  error "no gate on $::env(TCPA_PIN)"
}
set master [[$gate getMaster] getName]

set channel [open $::env(TCPA_CELL_LEF)]
set text [read $channel]
close $channel
if {![regexp "\nMACRO $master\n.*?\nEND $master\n" $text macro]} {
  error "no MACRO $master in $::env(TCPA_CELL_LEF)"
}
set macro [regsub -all {\n[^\n]*ANTENNA[^\n]*} [string map [list $master ${master}_bare] $macro] ""]
set lef [file rootname $::env(TCPA_BARE_DB)].lef
set channel [open $lef w]
puts $channel "VERSION 5.8 ;$macro\nEND LIBRARY"
close $channel

read_lef -library $lef
if {![$gate swapMaster [[ord::get_db] findMaster ${master}_bare]]} {
  error "[$gate getName] kept $master"
}
write_db $::env(TCPA_BARE_DB)
puts "bare_cell: [$gate getName] on $::env(TCPA_PIN) is now ${master}_bare"
