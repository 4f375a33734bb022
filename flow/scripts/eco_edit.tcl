source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(RESULTS_DIR)/eco_patch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE STATE
# The incremental global route starts before the first edit, so that it sees every net that the patch touches.
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

# SIGNALS
# Every net of the patch is found before the first edit, because a changed register's own input is among them.
proc eco_net {kind name pin fallback} {
  set block [ord::get_db_block]
  set net NULL
  if {$kind == "new"} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } elseif {$kind == "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net == "NULL" && $fallback != ""} {
      set net [$block findNet $fallback]
    }
  }
  if {$net == "NULL"} {
    error "ECO: no net for $kind $name $pin $fallback"
  }
  return $net
}

set touched_nets {}
set connection_nets {}
foreach connection $eco_connections {
  set net [eco_net {*}[lrange $connection 2 end]]
  lappend connection_nets $net
  lappend touched_nets $net
}
set endpoint_nets {}
foreach endpoint $eco_endpoints {
  lappend endpoint_nets [eco_net {*}[lrange $endpoint 2 end]]
}

# CELLS
# A spare gate of the same function (INVx2 for INVx1) is used where one is left, the same cell first and then the
# nearest to the register. Spares and their tie cells and nets are dont-touch, so the mark is cleared before the
# rewiring, and the ties that it leaves without a load go with the dead logic below. Without a spare, a new cell
# is put on the register's place and legalized below.
proc cell_function {master_name} {
  regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [cell_function [[$inst getMaster] getName]] $inst
  }
}

set new_cells {}
set anchors {}
set eco_insts {}
set spare_nets {}
foreach cell $eco_cells {
  lassign $cell name master_name source register
  set master [[ord::get_db] findMaster $master_name]
  set anchor [$block findInst $register]
  lassign [$anchor getLocation] x y
  set inst NULL
  set best {}
  set function [cell_function $master_name]
  foreach spare [expr {[dict exists $spares $function] ? [dict get $spares $function] : {}}] {
    lassign [$spare getLocation] spare_x spare_y
    set other_cell [expr {[[$spare getMaster] getName] ne $master_name}]
    set rank [expr {$other_cell * 1000000000 + abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best == {} || $rank < $best} {
      set inst $spare
      set best $rank
    }
  }
  if {$inst != "NULL"} {
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $inst]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || $net == "NULL"} {
        continue
      }
      $net setDoNotTouch 0
      foreach tie [$net getITerms] {
        [$tie getInst] setDoNotTouch 0
      }
      $iterm disconnect
      lappend spare_nets $net
      lappend touched_nets $net
    }
    puts "ECO: $name ($master_name, $source in the patched netlist) is spare [$inst getName]"
  } else {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$anchor getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set anchors $name $register
    puts "ECO: $name ($master_name, $source in the patched netlist) is new, beside [$anchor getName]"
  }
  dict set eco_insts $name $inst
}

# CONNECTIONS
foreach connection $eco_connections net $connection_nets {
  set iterm [[dict get $eco_insts [lindex $connection 0]] findITerm [lindex $connection 1]]
  $iterm connect $net
}

# REGISTER INPUTS
set old_nets {}
foreach endpoint $eco_endpoints net $endpoint_nets {
  set iterm [[$block findInst [lindex $endpoint 0]] findITerm [lindex $endpoint 1]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend old_nets $old_net
  lappend touched_nets $old_net $net
  puts "ECO: [lindex $endpoint 0]/[lindex $endpoint 1] moves from [$old_net getName] to [$net getName]"
}

# DEAD LOGIC
# A frozen cone that nothing reads any more is removed, gate by gate, back to registers, ports and live nets.
set dead_nets [concat $old_nets $spare_nets]
set removed_cells 0
while {[llength $dead_nets] > 0} {
  set dead_nets [lassign $dead_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend dead_nets [$iterm getNet]
      lappend touched_nets [$iterm getNet]
    }
  }
  puts "ECO: [$driver getName] ([[$driver getMaster] getName]) removed, its output is unread"
  odb::dbInst_destroy $driver
  incr removed_cells
}

# PLACEMENT
# Each new cell goes into a run of fillers within 20 um of its register (eco_place.tcl).
source [file join [file dirname [info script]] eco_place.tcl]
set placements {}
foreach inst $new_cells {
  lappend placements [list $inst {*}[[$block findInst [dict get $anchors [$inst getName]]] getLocation]]
}
set removed_fillers [place_in_fillers $placements 20 register]
puts "ECO: [llength $new_cells] new cells placed, $removed_fillers fillers taken out, $removed_cells cells removed"
global_connect
check_placement -verbose

# WIRES
# Every net whose pins changed is routed again from scratch, and a net left without pins goes.
# Taken in name order, because an order of object handles changes from run to run.
set touched_nets [lsort -unique $touched_nets]
set eco_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "ECO: net [$net getName] removed"
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend eco_nets [$net getName]
}
puts "ECO: nets routed again: [lsort $eco_nets]"
global_route -end_incremental -allow_congestion

# RESULTS
set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $names [join $eco_nets "\n"]
close $names
orfs_write_db $::env(RESULTS_DIR)/5_1_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_eco.sdc
