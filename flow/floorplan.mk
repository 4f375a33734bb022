# FLOORPLAN HOOKS
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/clock_root.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_layout.tcl

# PLAN SIZES
# Derived in the physical design notes. The channel stays over 10 um after the macro origins are rounded to
# the 0.432 um grid (10.6 um at the least), and the halo is four rows.
export SLU_UTILIZATION = 0.47
export SLU_ASPECT = 1.6
# The die-area goal locks the core of the frozen netlist at 47% and 1.6:1. The rotating gather is 5% larger
# than the one it replaced, so the core stays that size rather than following the netlist (run 036 record).
export SLU_CORE ?= 235.008 147.150
export SLU_CHANNEL = 10.8
export SLU_STRIP = 10.8
export SLU_HALO = 1.08

# MACRO ARRANGEMENT
# corners: four groups of four in the die corners (the plan). rows: banks along the south strip, columns along
# the north, the alternative of run 018.
export SLU_ARRANGEMENT ?= corners
# In edge rows, the strip of rows kept open in front of each pin edge.
export SLU_PIN_STRIP ?= 4.32

# ROUTING LAYERS
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
