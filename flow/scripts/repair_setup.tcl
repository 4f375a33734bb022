# SETUP REPAIR
# Setup is repaired once with placement parasitics, so that placed timing can be judged before the clock tree.
# Slew and load limits are repaired again after the sizing and threshold moves. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
repair_design_helper
global_connect
