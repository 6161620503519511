set clk_period 7.407
set hclk_period 10.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# crossbar select
# The select registers are written over AHB only while the array is stopped: a write while it runs or
# waits to start gets an error response. The spine is still stopped on the first clock edge after each
# write, and a crossbar stage loads only under run (under clear it loads constants), so no crossbar
# register takes a value through the select lines on that edge. make select-proof proves by
# k-induction that the register block never changes the select while the spine runs in the next cycle
# (tb/formal/select_settles.sv). The select paths into the crossbar get two cycles for setup on this
# ground; hold stays on the launch edge.
set xbar_select_regs [get_cells {u_regs.xbar_select*}]
set_multicycle_path 2 -setup -from $xbar_select_regs -to [get_cells {u_xbar.*}]
set_multicycle_path 1 -hold -from $xbar_select_regs -to [get_cells {u_xbar.*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional operation holds scan_en and scan_mode low. The flow reads this file with tcpa_scan_free
# set, so that both stay free there and the shift paths get hold repair along with the functional ones.
if {![info exists ::tcpa_scan_free] || !$::tcpa_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# sample hub at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# input stream
set_input_delay {*}$core -max 3.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# result stream
set_output_delay {*}$core -max 3.3 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 4.5 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test
# Chain 7 holds the flops on hclk, so its two ports are timed on that clock.
set core_scan [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.25 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.25 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -max [expr {0.25 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
# rst_n and hresetn are asynchronous and reach only the first stages of their reset synchronizers.
# Their delay is bounded to one core period, and hold is not checked on an asynchronous assertion.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# hclk clocks only the AHB slave and its side of the request and acknowledge handshake, so every path
# between the clocks is a crossing into a two-flop synchronizer or of data held stable from request to
# acknowledge. The bound keeps the held data within one core period of its request.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold between asynchronous clocks has no meaning, and the handshake keeps the data stable
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
