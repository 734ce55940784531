# breaks a copy of the placed design in five ways that the floorplan check
# must report: a west pin moved to the north edge, two south pins swapped,
# a macro turned out of its mirrored pair, a scan chain cut and a spare
# flip-flop given a clock.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(PLACED_DESIGN)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [list $bpin [lindex [$bpin getBoxes] 0]]
}

# west pin on the north edge
lassign [pin_box scan_en] bpin box
set layer [$box getTechLayer]
set width [$box dy]
set length [$box dx]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 1000 [expr {[$die yMax] - $length}] [expr {1000 + $width}] [$die yMax]

# two south pins swapped
lassign [pin_box {ing_pkt_data[0]}] first_pin first_box
lassign [pin_box {ing_pkt_data[1]}] second_pin second_box
set first [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin {*}$second
odb::dbBox_create $second_pin {*}$first

# first macro of the row turned to R0
set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
$west setPlacementStatus PLACED
$west setLocationOrient R0
$west setPlacementStatus LOCKED

# a chain cut at the first scan flip-flop found
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a spare flip-flop on core_clk
set spare [$block findInst ${spare_prefix}_sdfh_0]
set clock [$spare findITerm CLK]
set tie_net [$clock getNet]
$tie_net setDoNotTouch 0
$clock disconnect
$clock connect [[$block findBTerm core_clk] getNet]

write_db $::env(BROKEN_DESIGN)
