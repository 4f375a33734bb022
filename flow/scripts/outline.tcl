set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at the size of the scan flop that replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is sized to the target utilization and aspect ratio, unless SLU_CORE fixes it. Its width is
# rounded to 0.432 um, where the site, M3 and M5 pitches meet, and its height to whole rows.
if {[info exists ::env(SLU_CORE)] && $::env(SLU_CORE) ne ""} {
  lassign $::env(SLU_CORE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(SLU_UTILIZATION)}]
  set core_width [expr {round(sqrt($core_area * $::env(SLU_ASPECT)) / 0.432) * 0.432}]
  set core_height [expr {round($core_area / $core_width / 0.27) * 0.27}]
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization %.4f" $utilization]
close $report
utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
