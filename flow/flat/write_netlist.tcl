# netlist of a placed database, for flat timing before the level is routed
read_db $::env(FLAT_DB)
write_verilog $::env(FLAT_NETLIST)
