# CHANNELS OPEN AGAIN
# The channel keep-outs served global placement. The hold and repair buffers of the macro inputs need the channel
# sites next to the pins: with the channels closed, 385 of them were legalized more than 30 um from their loads,
# and their wires crossed the east macros on M6, where global routing then overflowed (run 010).
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::report "Clock tree: $removed placement keep-out pieces removed."

# GROUP GATES
# Each group gate drives the wire from the clock root at the west edge to its tree's first buffer. As an ICGx2 the
# staging gate slewed at 191 ps into 24.6 fF, its first buffer took 193 ps, and the trees of the three groups
# ended up to 150 ps apart at the port registers (run 015). The gates are upsized to ICGx5 in place.
set group_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(control|read|stage)[./]u_icg$} [$inst getName]]} {
    $inst swapMaster $group_master
    incr upsized
  }
}
if {$upsized != 3} {
  utl::error FLW 964 "Upsized $upsized group clock gates, expected 3."
}
utl::report "Clock tree: $upsized group gates upsized to [$group_master getName]."

# WIDE LEAF GATES
# A leaf gate whose registers spread across the die gets a long, wire-heavy subtree, which the builder balances at
# one corner only: the response register's gate (512 registers along the south edge) clocked them 17 ps after the
# register mean at the slow corner and 106 ps after it at the fast one (run 009). Such a gate is cloned, with the
# same clock, enable and test enable, so that each copy drives one local cluster of at most 64 registers within
# 40 um. The plan's group gates near the root (u_gate_*) stay single.
proc sink_box {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc split_sinks {entries limit span} {
  lassign [sink_box $entries] lx ly ux uy
  if {[llength $entries] <= $limit && $ux - $lx <= $span && $uy - $ly <= $span} {
    return [list $entries]
  }
  set index [expr {$ux - $lx >= $uy - $ly ? 0 : 1}]
  set sorted [lsort -integer -index $index $entries]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $middle end] $limit $span]]
}

source [file join [file dirname [info script]] clock_gates.tcl]
set dbu [$block getDbUnitsPerMicron]
set cloned 0
foreach entry [leaf_gates $block] {
  lassign $entry gate output
  set entries {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $entries] < 128} {
    continue
  }
  lassign [sink_box $entries] lx ly ux uy
  if {$ux - $lx <= 60 * $dbu && $uy - $ly <= 60 * $dbu} {
    continue
  }
  set clusters [split_sinks $entries 64 [expr {40 * $dbu}]]
  set gate_name [$gate getName]
  set index 0
  foreach cluster $clusters {
    lassign [sink_box $cluster] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone_$index]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach entry $cluster {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  utl::report [format "Clock tree: gate %s with %d registers over %.0f x %.0f um cloned into %d gates" $gate_name \
    [llength $entries] [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] [llength $clusters]]
  incr cloned
}
utl::report "Clock tree: $cloned wide leaf gates cloned."

# SCAN CHAINS
# Stitched once the gates are cloned, so that each chain takes the registers of one copy together.
source [file join [file dirname [info script]] scan_chains.tcl]

# NEW NETS REPAIRED
# The copies' enable and test-enable pins and the scan hops between gate groups are new loads that placement
# never repaired. On run 011's routed layout they broke the 320 ps slew limit on 1,523 pins, and a long scan hop
# on a register's QN slowed the worst setup path to -348 ps. repair_design buffers them before the tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked apart from the
# registers that feed them. Their clock pins leave the net here and join the register tree afterwards.
# Each pin keeps the name of its net in a property, so a later session can hang it again.
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 961 "[$inst getName]/$pin has no clock net."
    }
    odb::dbStringProperty_create $inst slu_clock_$pin [$net getName]
    $iterm disconnect
    incr detached
  }
}
utl::report "Clock tree: $detached macro clock pins taken off the tree."

# CLOCK WIRES
# Clock wires are estimated at M5's 19 ohm/um. The platform's default of 51 ohm/um would have the builder
# insert far more buffers and delay than the routed tree needs.
set_wire_rc -clock -layer M5
