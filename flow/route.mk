# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7, with the platform's 25% capacity reduction on every layer.
# Repair runs again on global-route parasitics, at both corners and with the same hold margin.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the antenna check runs but repairs nothing.
export DETAILED_ROUTE_END_ITERATION = 64
