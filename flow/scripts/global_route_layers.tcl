# LAYER CAPACITY
# M2 and M3 keep the platform's 25% reduction, which leaves room for pin access. M4 to M7 lie above every cell
# pin and give up 15%: at 25% the crossbar's horizontal traffic in the south of the column overflowed M4 and M6
# (run 008). The placer keeps the platform's setting, because this hook runs at global routing only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# OVER THE MACROS
# The macros block M1 to M4 and carry no cell pins above them, so M5 to M7 over each macro keep their whole
# capacity. The wires of the outer macros of a group cross the inner one there, and at 15% M6 over line-buffer
# bank 4 stayed over capacity after the congestion iterations (run 009).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer {M5 M6 M7} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.0
  }
}
