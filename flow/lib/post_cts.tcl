# constraints against the built tree
# Port budgets count from the mean clock arrival, which exists only now, so the stage's own repair is
# skipped and runs here once the flow SDC has been read again.
set ::clock_tree_built 1
read_sdc $::env(TCPA_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
