source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_route.odb 5_1_grt_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] global_route_layers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW AND LOAD
# Repaired to 80% of the limits. On run 011 the placement estimate saw a few dozen slew violations, and the
# extracted routed layout had 1,523 pins over the 320 ps limit.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# SETUP AND HOLD
# Setup is repaired on the worst fifth of the failing endpoints only. Each endpoint that repair cannot mend
# costs a whole round, and a full repair after the tree took an hour (run 009). Hold keeps the 10 ps margin
# of the tree step.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20 -verbose

# SLEW AND LOAD AGAIN, BEFORE HOLD
# The setup repair clones gates and buffers loads, and the nets it makes were not repaired: on run 041 the gate
# clones' input nets (select-base copies, 47 to 66 loads, up to 182 um) reached 387 ps in this step's own estimate,
# and 453 to 457 ps on the extracted detailed route, where they were the layout's 74 slew pins at SS (run 043).
# The extracted slews of those nets ran up to 21% over this estimate (253 ps here, 305 ps at FF), so the margin is
# 30%. The new buffers make some short paths faster (hold -12.6 ps when this repair came after the hold repair,
# run 051), so hold is repaired after it.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20 -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# RESULTS
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
