# Budgets and repair on global routes

# Take the port budgets again from the clock on the global routes, since the placement estimate put the register
# nearest the mean, to which they count, up to 20 ps off at the fast corner. Then mend what moved.
estimate_parasitics -global_routing
source $::env(FLOW_ROOT)/flow/read_budgets.tcl
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set ::clock_report_stem 5_1_grt_clock
source $::env(FLOW_ROOT)/flow/report_clock.tcl
