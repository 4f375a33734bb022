source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# LAYERS
source [file join [file dirname [info script]] global_route_layers.tcl]

# ROUTE
# Ten congestion rounds, and the overflow that is left goes to detailed routing. The stock step routes again
# after its power recovery without allowing congestion, so it stops there; this script writes the result.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RESULTS
# The repair on these wires is a step of its own (global_route_repair.tcl), so it can be run again alone.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_route.sdc
