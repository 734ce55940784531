set flow_dir flow
source $flow_dir/settings.tcl

set results $::env(ECO_RESULTS)
set reports $results/reports
set_thread_count 8

read_db $results/eco_edit.odb
set block [ord::get_db_block]

set channel [open $reports/eco_nets.rpt]
set changed [split [string trim [read $channel]] \n]
close $channel

# every other net is held as it is
# its wires become special wires, which the routers take as fixed shapes, so
# the detailed router can neither move them nor route them again
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires"

# the changed nets on M2 to M4
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_def $results/eco_routed.def
