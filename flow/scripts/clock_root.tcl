source [file join [file dirname [info script]] geometry.tcl]

# GROUP CLOCK GATES
# The three group gates stand in consecutive rows just inside the west edge, beside the clock pin, so that their
# enables meet an early clock. They are fixed before placement.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(control|read|stage)[./]u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 3} {
  utl::error FLW 941 "Found [llength $gates] group clock gates, expected 3."
}
set clock_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]
set site_x [expr {round([lindex $::slu::core 0] * $dbu) + round(4.0 / 0.054) * 54}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $site_x && [$box xMax] > $site_x + 2000} {
    lappend rows [list [expr {abs([$box yMin] - $clock_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
# The gates are taken in name order. A sort of the object handles follows their addresses, which change from run
# to run.
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
foreach inst $gates entry [lrange $rows 0 2] {
  set row [lindex $entry 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  utl::report "Clock gate [$inst getName] at [format %.2f [expr {$site_x / double($dbu)}]] [format %.2f [expr {[[$row getBBox] yMin] / double($dbu)}]] um"
}
