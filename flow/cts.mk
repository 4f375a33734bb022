# CLOCK TREE
# Scan chains are stitched on the placed database and the macro clock pins leave the net, then the tree is
# built, the macros join it and timing is repaired against the tree's own arrivals.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLU_FLOW_SDC = $(FLOW_DIR)/constraints/func.sdc

# Clock buffers are RVT, like the flops. Strong buffers keep the M5 trunk short of stages and the leaf slew under 60 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
# Clusters of up to 16 flops within 20 um, which one BUFx4 drives well inside the slew limit.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# HOLD
# Extracted wires at sign-off add early delay differences that placement estimates miss, and the 5% early
# derate is taken on a shorter data path than clock path. 10 ps covers both on the macro inputs.
export HOLD_SLACK_MARGIN = 10

# The database before repair is kept, so the repair step can be run again on its own.
export CTS_SNAPSHOTS = 1
