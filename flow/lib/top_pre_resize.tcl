# ahead of repair after global placement: the beat multiplexer's gates held in place, and a buffer at
# each far-reaching SRAM pin
source $::env(TCPA_FLOW)/lib/top_beat_mux.tcl
source $::env(TCPA_FLOW)/lib/top_sram_pins.tcl
