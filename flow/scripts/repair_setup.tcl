# SETUP REPAIR
# Setup is repaired once with placement parasitics, so that placed timing can be judged before the clock tree.
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
