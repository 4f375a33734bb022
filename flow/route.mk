# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7. The capacity reduction is 25% on M2 and M3 and 15% above.
# Repair runs again on global-route parasitics, at both corners and with the same hold margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the antenna check runs but repairs nothing.
export DETAILED_ROUTE_END_ITERATION = 64
