# SRAM branches, then the constraints against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TCPA_FLOW)/lib/top_sram_clock.tcl
source $::env(TCPA_FLOW)/lib/post_cts.tcl
