source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc

# load_design leaves every cell of the platform usable, and only the tree step itself applies the flow's list.
# Without it the repair below takes cells the flow keeps out, such as the HB4xp67 hold buffers (run 026).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
