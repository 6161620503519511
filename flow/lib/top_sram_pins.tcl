# buffers at the SRAM pins
# An SRAM input allows 0.595 ns of slew at the slow corner and an SRAM output 64 fF of load. Their
# nets cross the channels to logic up to 600 um away, and the router takes them round the channel
# mouths at up to twice their length, which repair before routing does not foresee: sign-off's
# extraction left 9 inputs over the slew limit and 2 outputs over the load limit with 30% margin on
# both. Each SRAM signal pin whose net reaches farther than the limit below gets a buffer of its own
# beside it, so that the SRAM pin sees only a short stub and the long wire hangs on a buffer, which
# repair sizes against the standard cells' wider limits. Sourced after global placement, ahead of
# repair; the detailed placer then moves each buffer out of the macro's halo.
set ::tcpa_sram_pin_reach 40.0
set ::tcpa_sram_pin_input_buffer sg13g2_buf_2
set ::tcpa_sram_pin_output_buffer sg13g2_buf_8

proc tcpa_sram_pin_reach {iterm net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set reach 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set box [[$other getInst] getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$other getInst] getMaster] isBlock]} {
      lassign [$other getAvgXY] found ox oy
    }
    set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set reach [expr {max($reach, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
  }
  return [expr {double($reach) / $dbu}]
}

proc tcpa_sram_pin_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tcpa_sram_pin_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set input_master [$db findMaster $::tcpa_sram_pin_input_buffer]
  set output_master [$db findMaster $::tcpa_sram_pin_output_buffer]
  set count 0
  set inputs 0
  set outputs 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tcpa_sram_pin_constant $net]} {
        continue
      }
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[tcpa_sram_pin_reach $iterm $net] <= $::tcpa_sram_pin_reach} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set stub [odb::dbNet_create $block sram_pin_net_$count]
      if {[$iterm isInputSignal]} {
        # the long net drives the buffer, the buffer the SRAM pin
        set buffer [odb::dbInst_create $block $input_master sram_pin_buf_$count]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        $iterm connect $stub
        incr inputs
      } else {
        # the SRAM pin drives the buffer, the buffer the long net
        set buffer [odb::dbInst_create $block $output_master sram_pin_buf_$count]
        $iterm disconnect
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $stub
        $iterm connect $stub
        incr outputs
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 980 [format "sram_pins: %d buffers, %d at inputs and %d at outputs" $count $inputs $outputs]
  if {$count == 0} {
    utl::error FLW 981 "sram_pins: no SRAM pin found to buffer"
  }
}

tcpa_sram_pin_buffers
