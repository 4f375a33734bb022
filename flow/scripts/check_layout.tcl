# Run alone on a database, or as the hook after the grid. Until detailed placement only fixed cells must reach the grid.
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set problems 0

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# MACRO PLACEMENT
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {![$inst isPlaced]} {
    utl::warn FLW 931 "Macro $name is not placed."
    incr problems
    continue
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::warn FLW 932 "Macro $name reaches outside the core."
    incr problems
  }
  if {$x0 % $grid != 0 || $y0 % $grid != 0} {
    utl::warn FLW 933 "Macro $name is off the manufacturing grid."
    incr problems
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
      utl::warn FLW 934 "Macro $name overlaps [$other getName]."
      incr problems
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [corners [$row getBBox]]]} {
      utl::warn FLW 935 "Macro $name covers row [$row getName]."
      incr problems
      break
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 936 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      incr problems
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}]} message]} {
    utl::warn FLW 937 "Grid of $net: $message"
    incr problems
  }
}

if {$problems > 0} {
  utl::error FLW 938 "$problems macro placement or supply problems."
}
utl::report "Layout: [llength $macros] macros legal, every supply pin connected."
