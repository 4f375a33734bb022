# Wrong on purpose: 3% of the placed standard cells other than fillers moved one site east, over the 2% limit
# whatever the netlist's size (a fixed 3,000 cells fell under it once the design passed 150,000 instances)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller] && [$inst getPlacementStatus] == "PLACED"} {
    lappend cells $inst
  }
}
set count [expr {int(ceil(0.03 * [llength $cells]))}]
foreach inst [lrange $cells 0 [expr {$count - 1}]] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
}
puts "moved $count of [llength $cells] cells"
write_db $::env(CASE_ODB)
