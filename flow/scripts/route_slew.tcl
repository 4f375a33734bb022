# SLEW REPAIR ON THE ROUTED DATABASE
# The threshold swaps of route_repair.tcl cannot mend a wire-bound slew: on run 043's layout 74 pins stayed over
# the 320 ps limit at SS, all on the long, high-fanout nets of the select-base copies, whose detailed wires run
# mostly on M2 and M3 (design review G1). This step buffers those nets where they are: each net whose extracted
# wires put a pin over SLEW_REPAIR_LIMIT at a loaded corner is repaired alone by the resizer's net repair with a
# slew margin, the new buffers go into runs of fillers near the places that the repair chose (eco_place.tcl),
# and every net of a new, resized or moved cell loses its wires and gets a global route. Those nets are then
# routed in detail in windows around them (eco_route.py) and spliced into the full database (eco_splice.py), as
# the ECO is: the detailed router on the whole block does not fit in the machine's memory (run 042).
#
# SLEW_REPAIR_LIMIT is 300 ps. The sign-off reads the fast corner's slews up to 7% above the slow corner's on some
# of these nets (run 043: 484 ps at FF against 456 ps at SS on one pin), while this session loads the slow and fast
# corners with the flow's own extraction, whose slow-corner slews are the sign-off's. On run 043's layout the
# nets with a pin over 300 ps in this session are 10, and they hold every pin that the sign-off found over the
# limit at SS, TT and FF (3 nets at SS and TT, 5 at FF). SLEW_REPAIR_MARGIN is the repair's own margin on its
# estimate of the new wires, which the detailed route makes longer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_swapped.odb 5_5_swapped.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set limit $::env(SLEW_REPAIR_LIMIT)
set margin $::env(SLEW_REPAIR_MARGIN)

source [file join [file dirname [info script]] route_extract.tcl]
extract_route 5_6_route_slew

# The nets with a pin over the repair's limit at either corner, each with its count of such pins, in name order.
proc slew_nets {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  # Back to the library limit, which the constraints do not tighten.
  set_max_transition $::env(SLEW_LIMIT) [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        set port [get_ports -quiet $name]
        if {$port == ""} {
          error "SLEW: no pin $name of the slew report"
        }
        set net [get_nets -of_objects $port]
      } else {
        set net [get_nets -of_objects $pin]
      }
      dict incr nets [get_full_name $net]
    } elseif {[string match *VIOLATED* $line]} {
      error "SLEW: unread line of the slew report: $line"
    }
  }
  return [lsort -stride 2 -index 0 $nets]
}

timing_summary SLEW before
set nets [slew_nets $limit]
puts "SLEW: [llength [dict keys $nets]] nets with pins over $limit ps: $nets"

# SNAPSHOT
# Each cell's master, place and orientation, and each net's pins, before any change.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# The incremental global route starts before the first edit, so that it sees every net that the repair touches.
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

# REPAIR
# New wires are estimated from placement by the resizer while the other nets keep their extracted parasitics.
est::set_parasitics_src placement
foreach name [dict keys $nets] {
  puts "SLEW: repair of $name ([dict get $nets $name] pins over $limit ps)"
  rsz::repair_net_cmd [get_nets $name] 0 $margin 0
}

# CHANGED CELLS
set new_cells {}
set changed_cells {}
set touched_nets {}
foreach name [dict keys $nets] {
  dict set touched_nets $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend new_cells $inst
  } else {
    lassign [dict get $cells $name] master x y orient
    if {[list [[$inst getMaster] getName] $x $y $orient] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
      puts "SLEW: $name changed from $master at $x $y $orient to [[$inst getMaster] getName]"
      lappend changed_cells $inst
    }
  }
}
if {[dict size $cells] + [llength $new_cells] != [llength [$block getInsts]]} {
  error "SLEW: cells were removed"
}
foreach inst [concat $new_cells $changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# PLACEMENT
# Each new or resized cell goes into a run of fillers within 15 um of the place that the repair gave it.
source [file join [file dirname [info script]] eco_place.tcl]
set placements {}
foreach inst [concat $new_cells $changed_cells] {
  puts "SLEW: [$inst getName] ([[$inst getMaster] getName]) placed near [lmap v [$inst getLocation] {expr {$v / 1000.0}}]"
  lappend placements [list $inst {*}[$inst getLocation]]
}
set removed_fillers [place_in_fillers $placements 15 {repair point}]
puts "SLEW: [llength $new_cells] new cells and [llength $changed_cells] changed cells placed, $removed_fillers fillers\
  taken out"
global_connect
check_placement -verbose

foreach name [dict keys $touched_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
timing_summary SLEW "after repair (new wires estimated)"
set left [slew_nets $limit]
puts "SLEW: [llength [dict keys $left]] nets with pins over $limit ps after the repair (new wires estimated): $left"

# WIRES
# Every net of a new, resized or moved cell, and every repaired net, is routed again from scratch.
set eco_nets [lsort [dict keys $touched_nets]]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "SLEW: [llength $eco_nets] nets routed again: $eco_nets"
global_route -end_incremental -allow_congestion

# Every other net must keep its wires.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && ![dict exists $touched_nets [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "SLEW: [llength $unrouted] nets that the repair did not touch lost their wires: [lrange $unrouted 0 20]"
}

# RESULTS
# The nets to route again and the new and changed cells, whose other nets' wires route_conflicts.py takes off.
set names [open $::env(RESULTS_DIR)/eco_nets_edit.txt w]
puts $names [join $eco_nets "\n"]
close $names
set list [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $list "# Generated by flow/scripts/route_slew.tcl: new and changed cells of the slew repair, with their masters."
foreach inst [concat $new_cells $changed_cells] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
orfs_write_db $::env(RESULTS_DIR)/5_6_slew_edit.odb
# The constraints are those of the swapped database: this session's own limit changes are not written.
file copy -force $::env(RESULTS_DIR)/5_5_swapped.sdc $::env(RESULTS_DIR)/5_6_slew.sdc
