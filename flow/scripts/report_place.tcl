source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 20 -corner slow
report_checks -path_delay max -format full -fields {fanout cap} -digits 1 -corner slow

# THRESHOLDS
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}

# CONGESTION
# One global routing pass without congestion iterations, as an estimate. The iterations took over an hour on the
# congested database, and the result is not written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
