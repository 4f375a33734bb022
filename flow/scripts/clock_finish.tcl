set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each pin joins the nearest leaf net of its own group gate's tree, so a register file is clocked with the
# registers around it. A leaf net drives flops or the clock pins of leaf gates. The tree is never followed
# through a leaf gate, whose enable is not the register file's.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
        set is_leaf 1
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

set hung 0
set hangs {}
set macro_clocks {}
foreach inst [$block getInsts] {
  foreach pin {rclk wclk} {
    set property [odb::dbStringProperty_find $inst slu_clock_$pin]
    if {$property eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst $pin [$property getValue]]
    odb::dbProperty_destroy $property
  }
}
if {![llength $macro_clocks]} {
  utl::error FLW 963 "No macro clock pin was taken off the tree."
}
foreach entry $macro_clocks {
  lassign $entry inst pin net_name
  set inst_name [$inst getName]
  set iterm [$inst findITerm $pin]
  set leaves [leaf_nets [$block findNet $net_name]]
  if {![llength $leaves]} {
    utl::error FLW 962 "No register leaf below $net_name for $inst_name/$pin."
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  dict lappend hangs $inst_name [list $iterm $best $best_distance]
}

# A register file far from every leaf of its gate gets a buffer of its own at its clock pins, so the leaf
# net carries one load over the distance. Its two clock pins load the buffer with about 50 fF, on which a
# BUFx4 took 208 ps and 199 ps of slew, so the buffer is a BUFx12.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set buffered 0
dict for {inst_name entries} $hangs {
  lassign [lindex $entries 0] iterm leaf distance
  if {$distance <= 30000} {
    foreach entry $entries {
      [lindex $entry 0] connect [lindex $entry 1]
      incr hung
    }
    utl::report "Clock tree: $inst_name on [$leaf getName], [format %.1f [expr {$distance / 1000.0}]] um from its driver"
    continue
  }
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$buffered]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  set macro_net [odb::dbNet_create $block clock_macro_net_$buffered]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach entry $entries {
    [lindex $entry 0] connect $macro_net
    incr hung
  }
  incr buffered
  utl::report "Clock tree: $inst_name through a buffer on [$leaf getName], [format %.1f [expr {$distance / 1000.0}]] um from its driver"
}
utl::report "Clock tree: $hung macro clock pins hung on the register tree."

# LEGALIZE
set_wire_rc -clock -layer M5
detailed_placement
global_connect

# CONSTRAINTS AGAIN
# Port delays count from the mean arrival at the registers, which exists only now that the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SLU_FLOW_SDC)

# scan_en switches only in shift mode, at 10 ns. The flow leaves it free so that shift paths get hold
# repair, but its setup at the functional period is no real path.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
