# macros first, then scan flops, both ahead of the power grid
source $::env(TCPA_FLOW)/lib/top_macros.tcl
source $::env(TCPA_FLOW)/lib/scan_replace.tcl
