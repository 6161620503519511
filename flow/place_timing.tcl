# slow-corner timing of a placed database
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(TCPA_EXTRA_LIBS)]} {
  foreach lib $::env(TCPA_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(TCPA_DB)
read_sdc $::env(TCPA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
puts "setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
puts "hold worst [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
