set clk_period 7.407

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional operation holds scan_en low. The flow reads this file with tcpa_scan_free set, so that
# scan_en stays free there and the shift paths get hold repair along with the functional ones.
if {![info exists ::tcpa_scan_free] || !$::tcpa_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# neighbour tile at every port
# The driver stands for the neighbour's port buffer behind its link flop, and 10 fF for that
# tile's input buffer pin plus up to 30 um of channel wire between the two pin rows.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
# Outputs must be valid 1.2 ns into the next cycle and inputs arrive by 1.8 ns, which leaves the
# receiving tile 5.4 ns and covers 0.2 ns of skew between tiles.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.8 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {$clk_period - 1.2}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
