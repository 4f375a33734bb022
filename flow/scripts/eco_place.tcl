# PLACEMENT OF NEW CELLS ON A ROUTED DATABASE
# Each new cell takes the nearest run of fillers that is wide enough for it, within the reach of its anchor point.
# The fillers under it go, and the gaps beside it are filled again after routing. The legalizer then runs with
# every other cell locked, to confirm the places. Shared by the ECO (eco_edit.tcl) and the slew repair on the
# routed database (route_slew.tcl). Each element of cells is a cell and its anchor point {inst x y} in DBU.
proc place_in_fillers {cells reach_um what} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set filler_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {row_y row} $filler_rows {
    dict set filler_rows $row_y [lsort -integer -index 0 $row]
  }

  set removed_fillers 0
  set new_cells {}
  foreach cell $cells {
    lassign $cell inst x y
    lappend new_cells $inst
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y row} $filler_rows {
      if {abs($row_y - $y) > $reach} {
        continue
      }
      set run_start -1
      set run_end -1
      foreach filler [concat $row {{-1 -1 NULL}}] {
        lassign $filler filler_x filler_end
        if {$filler_x == $run_end} {
          set run_end $filler_end
          continue
        }
        if {$run_end - $run_start >= $width} {
          set start [expr {min(max($x, $run_start), $run_end - $width)}]
          set start [expr {$run_start + ($start - $run_start) / $site * $site}]
          set distance [expr {abs($start - $x) + abs($row_y - $y)}]
          if {$distance <= $reach && ($best == {} || $distance < [lindex $best 0])} {
            set best [list $distance $start $row_y]
          }
        }
        set run_start $filler_x
        set run_end $filler_end
      }
    }
    if {$best == {}} {
      error "PLACE: no room for [$inst getName] within $reach_um um of its $what"
    }
    lassign $best distance start row_y
    set kept {}
    set orient {}
    foreach filler [dict get $filler_rows $row_y] {
      lassign $filler filler_x filler_end filler
      if {$filler_end > $start && $filler_x < $start + $width} {
        set orient [$filler getOrient]
        puts "PLACE: filler [$filler getName] is under [$inst getName]"
        odb::dbInst_destroy $filler
        incr removed_fillers
      } else {
        lappend kept [list $filler_x $filler_end $filler]
      }
    }
    dict set filler_rows $row_y $kept
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    puts "PLACE: [$inst getName] at [expr {$start / double($dbu)}] [expr {$row_y / double($dbu)}],\
      [expr {$distance / double($dbu)}] um from its $what"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [lmap inst $new_cells {$inst getLocation}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[lmap inst $new_cells {$inst getLocation}] != $places} {
    error "PLACE: the legalizer moved a new cell"
  }
  return $removed_fillers
}
