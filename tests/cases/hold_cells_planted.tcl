# plants hold cells in a copy of HOLD_DESIGN, which the hold cell check must
# count and fail: a chain of three delay cells ahead of the scan input of
# each of 1,700 flip-flops that a flip-flop drives directly, 5,100 cells,
# more than the limit whatever the design held before. the copy goes to
# PLANTED_DESIGN.
read_db $::env(HOLD_DESIGN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

proc driven_by_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

set chains 0
foreach inst [$block getInsts] {
  if {$chains == 1700} {
    break
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL" || ![driven_by_register $net]} {
    continue
  }
  lassign [$inst getLocation] x y
  $scan_input disconnect
  for {set i 0} {$i < 3} {incr i} {
    set cell [odb::dbInst_create $block $master planted_hold_${chains}_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block planted_hold_${chains}_${i}_y]
    [$cell findITerm Y] connect $net
  }
  $scan_input connect $net
  incr chains
}
puts "planted [expr {3 * $chains}] hold cells in $chains chains ahead of scan inputs"
write_db $::env(PLANTED_DESIGN)
