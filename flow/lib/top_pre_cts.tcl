# SRAM clock pins held off the tree
# The tree builder would put the SRAMs on the macro tree with the tiles and balance them to the tiles'
# insertion delay. They are joined to the register tree afterwards by top_sram_clock.tcl.
set block [ord::get_db_block]
set ::tcpa_sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
    dict lappend ::tcpa_sram_clock_pins [$inst getName] $pin
  }
}
utl::info FLW 954 "top_pre_cts: [dict size $::tcpa_sram_clock_pins] SRAMs held off the tree"
