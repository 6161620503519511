# registers far out on the tree's branch nets
# The tree builder leaves a few registers on a branch net beside its leaf buffers. One of them, 442 um
# from the branch buffer, saw a clock slew of 168 ps at the typical corner in sign-off, over the
# 150 ps limit. Each register more than twice the tree's buffer distance from its branch buffer is
# moved to the nearest tree buffer on the same branch net that has room, which adds one buffer to
# its clock path, and both nets are routed again. A register with no such buffer stays and is listed.
set reach [expr {2 * 100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set max_fanout 8
set block [ord::get_db_block]

proc clock_leaf_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set branch [$driver getInst]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![string match clkbuf_* [$branch getName]] || [llength $buffers] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
        [[$inst getMaster] getType] ne "CORE" || [clock_leaf_distance $inst $branch] <= $reach} {
      continue
    }
    set best ""
    foreach leaf $buffers {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > $max_fanout} {
        continue
      }
      if {$best eq "" || [clock_leaf_distance $inst $leaf] < [clock_leaf_distance $inst $best]} {
        set best $leaf
      }
    }
    if {$best eq ""} {
      utl::warn FLW 990 [format "top_clock_leaves: %s left on %s (%.1f um from its buffer), no buffer with room" \
        [$inst getName] [$net getName] [expr {[clock_leaf_distance $inst $branch] / 1000.0}]]
      continue
    }
    set leaf_net [[$best findITerm X] getNet]
    set span [clock_leaf_distance $inst $branch]
    $iterm disconnect
    $iterm connect $leaf_net
    foreach changed [list $net $leaf_net] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    utl::info FLW 991 [format "top_clock_leaves: %s from %s (%.1f um from its buffer) to %s" \
      [$inst getName] [$net getName] [expr {$span / 1000.0}] [$leaf_net getName]]
    incr moved
  }
}
global_route -end_incremental
utl::info FLW 992 "top_clock_leaves: $moved registers moved to leaf nets"
