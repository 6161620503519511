set clk_period 40.0
set hclk_period 40.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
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
} else {
  # Scan shift holds scan_en high, which selects the scan data of every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}
# scan_mode high holds both reset synchronizer outputs inactive, so no test cycle resets a scan flop
set_case_analysis 1 [get_ports scan_mode]

# tester at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port at a quarter of the shift period
# Chain 7 holds the flops on hclk, so its two ports are timed on that clock.
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]
  scan_in[7]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$fabric -max [expr {0.25 * $hclk_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.25 * $hclk_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# resets
# The tester holds both resets inactive through shift, and scan_mode holds the synchronizer outputs
# inactive as well. A quarter of the 40 ns period as input delay would leave nothing of the 7.0 ns
# bound that the functional mode keeps on these asynchronous inputs.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# clock domain crossings
# hclk clocks only the AHB slave and its side of the request and acknowledge handshake, so every path
# between the clocks is a crossing into a two-flop synchronizer or of data held stable from request to
# acknowledge. The bound keeps the held data within one core period of its request.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning, and the handshake keeps the data stable. In capture
# the tester pulses clk and then hclk in a later test cycle, never both in one, so no crossing launches
# and captures on the same edge there either; the capture testbench asserts that order.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
