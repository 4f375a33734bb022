# FINAL REPORT AND GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_prepare.tcl
