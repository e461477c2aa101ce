# One metric register clocked late

read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the first metric register of state 5
set victim ""
foreach inst [$block getInsts] {
  if {[regexp {^u_acs_array/g_state\\?\[5\\?\]\.u_unit/metric\\?\[0\\?\]} [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "delay_clock: metric register 0 of state 5 not found"
}

# Put six RVT buffers between its leaf net and its clock pin
set master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$victim getLocation]
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master "delay_clock_buffer_$stage"]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "delay_clock_net_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "delay_clock: six buffers before the clock pin of [$victim getName]"

write_db $::env(BAD_OUTPUT)
puts "delay_clock: wrote $::env(BAD_OUTPUT)"
