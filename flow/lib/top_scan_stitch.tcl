# top scan chains
# Chains 0 to 5 pass through one tile each, from its scan_in[0] to its scan_out[1]. Chain 6 takes the
# rest of the top's flops on clk and chain 7 those on hclk, so that no chain crosses between the
# asynchronous clocks.
source $::env(TCPA_FLOW)/lib/scan_chain.tcl
set block [ord::get_db_block]
set band [expr {round(15.12 * [$block getDbUnitsPerMicron])}]

# the clock port behind a flop, through buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source $inst]
  if {![dict exists $domains $source]} {
    utl::error FLW 940 "top_scan_stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Each tile chain starts and ends on one of the top's flops on clk beside its ports (the last flop
# that scan_order would give a chain ending at that port), so that its port
# paths end on registers of the top's tree and not on a tile's clock pin, which the tree clocks
# about 1.8 ns earlier to allow for the tile's own insertion delay.
set core_flops [dict get $domains clk]
foreach {chain name} {0 u_tile_l0 1 u_tile_l1 2 u_tile_l2 3 u_tile_r0 4 u_tile_r1 5 u_tile_r2} {
  set tile [$block findInst $name]
  set ends {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set link [lindex [scan_order $core_flops [$block findBTerm $port] $band] end]
    set core_flops [lsearch -all -inline -not -exact $core_flops [[lindex $link 0] getInst]]
    lappend ends $link
  }
  set links [list [lindex $ends 0]]
  foreach index {0 1} {
    lappend links [list [$tile findITerm "scan_in\[$index\]"] [$tile findITerm "scan_out\[$index\]"]]
  }
  lappend links [lindex $ends 1]
  scan_stitch $chain $links
}
dict set domains clk $core_flops

foreach {chain clock} {6 clk 7 hclk} {
  set members [dict get $domains $clock]
  scan_stitch $chain [scan_order $members [$block findBTerm "scan_out\[$chain\]"] $band]
  utl::info FLW 941 "top_scan_stitch: chain $chain has [llength $members] flops on $clock"
}
