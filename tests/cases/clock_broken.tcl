# breaks a copy of the placed design in two ways that the clock report must
# report: an SRAM clock pin behind six delay cells, and rx_clk3 cut from
# every register
read_db $::env(TIMED_DESIGN)
set block [ord::get_db_block]

# SRAM clocked late
set sram [$block findInst u_reorder_buffer.u_low.u_macro]
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [[[$sram getBBox] getBox] ll] x y
for {set i 0} {$i < 6} {incr i} {
  set cell [odb::dbInst_create $block $master broken_clock_delay_$i]
  $cell setLocation [expr {$x - 2000}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block broken_clock_net_$i]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net

# a clock that reaches no register
# the buffers at the clock pin are kept from repairs, which also keeps their
# pins from being disconnected
set net [[$block findBTerm rx_clk3] getNet]
foreach iterm [$net getITerms] {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}

write_db $::env(BROKEN_DESIGN)
