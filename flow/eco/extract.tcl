# parasitics of a routed database with the kit's OpenRCX rules, for the repair that follows
read_db $::env(TCPA_ECO_FINISHED)
foreach {layer ohms} $::env(TCPA_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TCPA_ECO_SPEF)
