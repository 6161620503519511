# The flow times one mode. scan_en and scan_mode are left free so that repair works on the functional
# and the shift paths together, and sign-off holds them by case analysis in each mode.
set ::tcpa_scan_free 1
source $::env(TCPA_CONSTRAINTS)/tcpa_top.func.sdc

# scan controls
# scan_en and scan_mode change only between shift cycles at 25 MHz and are held low in functional
# operation, so the flow gives their paths five core cycles, about the shift period, rather than
# repairing them for 135 MHz. Sign-off times the same paths in the shift mode at 40 ns and holds
# both ports constant in the functional mode.
set scan_controls [get_ports {scan_en scan_mode}]
set_multicycle_path 5 -setup -from $scan_controls
set_multicycle_path 4 -hold -from $scan_controls
# On the flops of hclk they are timed in the shift mode only, where both clocks run together.
set_false_path -from $scan_controls -to [get_clocks hclk]

# stream inputs
# Over both levels the mean clock arrival takes in the tiles' registers, which the tree reaches about
# 0.2 ns after the top's own, so flat timing reads the stream inputs later than the top's run does
# (de16550: s_axis_tvalid to s_axis_tready +0.15 ns in the top's run, -0.129 ns in flat timing). The
# flow times those inputs 0.3 ns later than the specification's budget, so that both hold.
set_input_delay {*}$core -max 3.3 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 3.6 [get_ports m_axis_tready]
