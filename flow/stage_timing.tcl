# functional-mode timing of one corner after the clock tree or routing
foreach lib $::env(TCPA_LIB) {
  read_liberty $lib
}
read_db $::env(TCPA_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come before the SDC, since its port budgets take the mean clock arrival when it is read.
switch $::env(TCPA_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # The extraction reaches the timer only through a SPEF.
    set spef [file rootname $::env(TCPA_DB)].spef
    write_spef $spef
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(TCPA_SDC)

report_units
report_parasitic_annotation
puts "setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
puts "hold wns [format %.3f [sta::worst_slack -min]] ns, tns [format %.3f [total_negative_slack -min]] ns"

# register clock arrivals, midway between early and late as the port budgets take them
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {corner seconds} $corners {
    dict set arrivals [get_full_name $pin] [expr {$seconds * 1e9}]
  }
}
set values [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clock arrival at %d registers: min %.3f ns, max %.3f ns, mean %.3f ns, spread %.3f ns" \
  [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]

# registers on port paths against that mean
# Reset and scan enable reach every register, so their paths are left out here.
set inputs [get_ports [all_inputs -no_clocks] -filter {name != rst_n && name != scan_en}]
set port_registers [dict create]
# Each search frees the paths of the one before, so each list is read before the next search.
foreach through [list [list -from $inputs] [list -to [all_outputs]]] {
  foreach path [find_timing_paths {*}$through -group_path_count 5000 -endpoint_path_count 1] {
    foreach end {startpoint endpoint} {
      set name [get_full_name [get_property $path $end]]
      if {[string first / $name] >= 0} {
        dict set port_registers [string range $name 0 [string last / $name]] 1
      }
    }
  }
}
set deviation 0.0
set count 0
dict for {name arrival} $arrivals {
  if {[dict exists $port_registers [string range $name 0 [string last / $name]]]} {
    set deviation [expr {max($deviation, abs($arrival - $mean))}]
    incr count
  }
}
puts [format "port registers: %d, largest distance from the mean arrival %.3f ns" $count $deviation]

report_clock_latency
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
