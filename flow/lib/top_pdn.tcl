# supply nets
# The SRAMs have separate array and periphery supplies, both on VDD here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal4 straps between the macros, Metal5 across everything, TopMetal1 and
# TopMetal2 as supply pins
# The rails run east to west like Metal5, so upright Metal4 straps join them to it. Over the tiles and
# SRAMs the Metal4 straps stop, since both use Metal4 themselves.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 1.6 -pitch 40.32 -spacing 18.56 -offset 10.0
add_pdn_stripe -grid top -layer Metal5 -width 2.0 -pitch 30.24 -spacing 13.12 -offset 5.0
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# tiles: their Metal4 straps meet the Metal5 straps that cross them
define_pdn_grid -name tiles -macro -cells tcpa_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal4 Metal5}

# SRAMs: upright Metal4 supply pins crossed by a Metal5 macro grid
define_pdn_grid -name srams -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_pg_pins
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
