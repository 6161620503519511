# The flow times one mode. scan_en is left free so that repair works on the functional and the shift
# paths together, and sign-off holds it by case analysis in each mode.
set ::tcpa_scan_free 1
source $::env(TCPA_CONSTRAINTS)/tcpa_tile.func.sdc
