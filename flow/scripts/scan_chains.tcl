set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 951 "Found $flop_count scan flops for $chain_count chains."
}

# PORTS BY HEIGHT
# Chain i takes the i-th band of flops from the south, so the lowest chains run farthest from their pins.
proc pin_y {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# BANDS
# The flops are cut into equal bands by height. In each band the chain runs east through the southern half
# and back west through the northern half, so it starts and ends at the west edge.
set by_height [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set middle [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 0 [lrange $band 0 [expr {$middle - 1}]]]
  set inward [lsort -integer -decreasing -index 0 [lrange $band $middle end]]
  set order [concat $outward $inward]

  # Input buffer at the pin
  set in_name "scan_in\[$chain\]"
  set in_net [[$block findBTerm $in_name] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $in_buffer setLocation [$core xMin] [pin_y $block $in_name]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $previous

  # Stitch SI to the previous QN
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[llength $order]_qn]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # Output buffer at the pin, in place of the tie
  set out_name "scan_out\[$chain\]"
  set out_net [[$block findBTerm $out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 952 "$out_name is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $out_buffer setLocation [$core xMin] [pin_y $block $out_name]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  utl::report "Scan chain $chain: [llength $order] flops"
}
close $chain_file

# LEGALIZE
global_connect
detailed_placement
check_placement
