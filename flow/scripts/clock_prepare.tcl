source [file join [file dirname [info script]] scan_chains.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked apart from the
# registers that feed them. Their clock pins leave the net here and join the register tree afterwards.
# Each pin keeps the name of its net in a property, so a later session can hang it again.
set block [ord::get_db_block]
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
