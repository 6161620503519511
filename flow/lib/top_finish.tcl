source $::env(TCPA_FLOW)/lib/top_clock_leaves.tcl
source $::env(TCPA_FLOW)/lib/antenna_eco.tcl
