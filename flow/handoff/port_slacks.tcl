# worst setup and hold slack at every signal port, one mode and corner
foreach lib $::env(TCPA_LIBS) {
  read_liberty $lib
}
read_db $::env(TCPA_DB)

set spef $::env(TCPA_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

suppress_message STA 1010
set clock_tree_built 1
source $::env(TCPA_SDC)

source [file join [file dirname [info script]] slack_table.tcl]
write_slack_table $::env(TCPA_SLACKS)
