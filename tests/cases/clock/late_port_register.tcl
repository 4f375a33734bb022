# Wrong on purpose: one port register clocked about 100 ps late
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Eight buffers in front of the clock pin of one completion port register
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_complete.cmp_vl*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "late clock: [$register getName]"
write_db $::env(CASE_ODB)
