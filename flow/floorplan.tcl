set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [$db findMaster $tap_master]
set site [$tap getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# area of the scan netlist
# flip-flops count at the area of the scan twin that replaces them after the
# grid is built
set cell_area 0.0
set macro_area 0.0
set macro_row_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
    set macro_sites [expr {int(ceil([$master getWidth] / double([$site getWidth])))}]
    set macro_row_width [expr {$macro_row_width + $macro_sites * $site_width}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# core size
# taps are estimated as two end caps and one tap every two tap distances in
# each row, since tapcell staggers them between neighbouring rows
set tap_area [expr {[$tap getArea] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set taps [expr {$core_height / $row_height * (2 + $aspect_ratio * $core_height / (2 * $tap_distance))}]
set core_area [expr {$core_area + $taps * $tap_area / $target_utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# the outline fixed at RTL freeze from release 1.1's netlist, which later
# netlists would make a few sites wider or narrower
if {[info exists ::env(CORE_ROWS)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}

# the channels, one for each pair of macros, take all the width that the
# macros leave, and must hold rows wide enough to get taps
set channels [expr {$macro_count / 2}]
set channel_sites [expr {int(($sites * $site_width - $macro_row_width) / $channels / $site_width)}]
set min_channel [expr {$min_channel_rows + 2 * $macro_halo}]
if {$channel_sites * $site_width < $min_channel} {
  set channel_sites [expr {int(ceil($min_channel / $site_width))}]
  set sites [expr {int(ceil($macro_row_width / $site_width)) + $channels * $channel_sites}]
  puts "floorplan: core widened to $sites sites for the macro channels"
}
set channel_width [expr {$channel_sites * $site_width}]
set core_space [expr {round($core_margin / $site_width) * $site_width}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro row
# the two macros of a pair face a shared channel, the west one mirrored so
# that its pins come to its east edge. tops are flush with the core to leave
# no short rows above the macros, and each macro sits on the M4 pitch, which
# puts its pins on tracks.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set m4_pitch [expr {[[$tech findLayer M4] getPitchY] / double($dbu)}]
set row_order {
  u_cell_buffer fakeram7_256x256
  u_queue_manager fakeram7_256x32
  u_reorder_buffer fakeram7_256x256
}
set x $core_left
foreach {unit master_name} $row_order {
  set group {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $unit.* [$inst getName]]} {
      lappend group [$inst getName]
    }
  }
  if {[llength $group] == 0 || [llength $group] % 2 != 0} {
    error "floorplan: $unit holds [llength $group] $master_name, not pairs"
  }
  set master [$db findMaster $master_name]
  set width [expr {ceil([$master getWidth] / double([$site getWidth])) * $site_width}]
  set y [expr {floor(($core_top - [$master getHeight] / double($dbu)) / $m4_pitch) * $m4_pitch}]
  foreach {west east} [lsort -dictionary $group] {
    place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $width + $channel_width}]
    place_macro -macro_name $east -location [list $x $y] -orientation R0 -exact

    # the next pair abuts exactly, because a gap of less than a site between
    # two obstructions breaks the spacing rules of M1 to M4
    set x [expr {$x + [$master getWidth] / double($dbu)}]
  }
}

# rows, taps and keep-outs
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}

# pins
# each pin lies on a track, its centre half its least length inside the die
source $flow_dir/pin_order.tcl
set die [$block getDieArea]
set south {}
set west {}
foreach entry $pin_order {
  lappend [lindex $entry 0] [lindex $entry 1]
}

proc pin_inset {layer dbu} {
  expr {ceil([$layer getArea] / [$layer getWidth] / 2.0) / $dbu}
}

set layer [$tech findLayer $south_pin_layer]
set inset [pin_inset $layer $dbu]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set span [expr {[$die xMax] - 2 * round($pin_corner_space * $dbu)}]
set south_pitch [expr {$span / ([llength $south] - 1) / $step * $step}]
set x [expr {(([$die xMax] - $south_pitch * ([llength $south] - 1)) / 2 - $origin) / $step * $step + $origin}]
foreach port $south {
  place_pin -pin_name $port -layer $south_pin_layer -location [list [expr {$x / double($dbu)}] $inset]
  incr x $south_pitch
}

# west pins stay below the macro row
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set layer [$tech findLayer $west_pin_layer]
set inset [pin_inset $layer $dbu]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set top [expr {$macro_bottom - round(($macro_halo + $pin_corner_space) * $dbu)}]
set span [expr {$top - round($pin_corner_space * $dbu)}]
set west_pitch [expr {$span / ([llength $west] - 1) / $step * $step}]
set y [expr {($top - $origin) / $step * $step + $origin}]
foreach port $west {
  place_pin -pin_name $port -layer $west_pin_layer -location [list $inset [expr {$y / double($dbu)}]]
  incr y -$west_pitch
}

source $flow_dir/pdn.tcl

replace_scan_flops

# report
file mkdir $::env(RESULTS_DIR)/reports
set report [open $::env(RESULTS_DIR)/reports/floorplan.rpt w]
puts $report [format "cells with scan flip-flops  %10.1f um2" $cell_area]
puts $report [format "macros                     %10.1f um2" $macro_area]
puts $report [format "taps, estimated            %10.1f um2" [expr {$taps * $tap_area}]]
puts $report [format "core                       %10.3f x %.3f um, %d rows of %d sites" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites]
puts $report [format "macro channels             %10.3f um" $channel_width]
puts $report [format "south pin pitch            %10.3f um, %d pins on %s" \
  [expr {$south_pitch / double($dbu)}] [llength $south] $south_pin_layer]
puts $report [format "west pin pitch             %10.3f um, %d pins on %s" \
  [expr {$west_pitch / double($dbu)}] [llength $west] $west_pin_layer]
close $report
report_design_area

write_db $::env(RESULTS_DIR)/floorplan.odb
