# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The tile stops at Metal4, so its straps are its supply pins and the top reaches them from Metal5.
# The straps are spread evenly, VDD and VSS alternating every 20.16 um (42 sites).
set strap_width 1.6
set strap_pitch 40.32
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid tile -layers {Metal1 Metal4}
