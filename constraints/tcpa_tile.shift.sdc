set clk_period 40.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test modes
# Sign-off reads this file for shift and for capture, the latter with TCPA_SCAN_CAPTURE set.
set capture [expr {[info exists ::env(TCPA_SCAN_CAPTURE)] && $::env(TCPA_SCAN_CAPTURE)}]
if {$capture} {
  # Capture holds scan_en low, so every scan flop takes its functional input behind its own clock gate.
  set_case_analysis 0 [get_ports scan_en]
  # The top's reset synchronizer holds rst_n inactive while scan_mode is high, through shift and capture.
  set_case_analysis 1 [get_ports rst_n]
} else {
  # Scan shift holds scan_en high, which selects the scan data of every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# neighbour tile at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
# Shift keeps the functional shares of the period, 1.8 and 6.207 of 7.407 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_delay [expr {$clk_period * 1.8 / 7.407}]
set output_delay [expr {$clk_period * 6.207 / 7.407}]
set_input_delay {*}$outside -max $input_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
