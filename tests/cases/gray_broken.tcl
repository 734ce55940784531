# breaks a copy of the placed design in three ways that the Gray bus report
# must report: a chain of delay cells on one bit, a bus whose launch
# registers are renamed, and a bus that loses one synchronizer bit
read_db $::env(TIMED_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_register {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no register matches $pattern"
}

# twelve delay cells ahead of one first stage
set stage [find_register {g_tx_lane\[0\].u_tx_lane.u_fifo.u_write_gray_sync.stage\[0\]\[0\]*}]
set data_pin [$stage findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
set master [$db findMaster HB4xp67_ASAP7_75t_R]
lassign [$stage getLocation] x y
for {set i 0} {$i < 12} {incr i} {
  set cell [odb::dbInst_create $block $master broken_delay_$i]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block broken_delay_net_$i]
  [$cell findITerm Y] connect $net
}
$data_pin connect $net

# a bus without launch registers
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {g_rx_lane\[2\].u_rx_lane.u_elastic_buffer.u_write_pointer.gray*} $name]} {
    $inst rename renamed_[regsub -all {[^A-Za-z0-9_]} $name _]
  }
}

# a bus that lost a synchronizer bit
set stage [find_register {g_tx_lane\[3\].u_tx_lane.u_fifo.u_read_gray_sync.stage\[0\]\[4\]*}]
$stage rename renamed_tx_lane3_read_stage

write_db $::env(BROKEN_DESIGN)
