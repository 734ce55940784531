source [file join [file dirname [info script]] .. flow settings.tcl]

set design $::env(DESIGN_NAME)
set abstract $::env(VIEW_LEF)
set layout $::env(VIEW_DEF)

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $item: $detail"
  } else {
    incr failed
    puts "FAIL  $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc give_up {item detail} {
  result 0 $item $detail
  finish
}

# the kit's technology and cells, the abstract, then the final layout
foreach file [concat $lef_files [list $abstract $layout]] {
  if {![file readable $file]} {
    give_up input "cannot read $file"
  }
}
if {[catch {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_lef $abstract
  read_def $layout
} message]} {
  give_up input "cannot read the views: [lindex [split $message \n] 0]"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  give_up input "$abstract has no macro $design"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global units
  format %.3f [expr {double($value) / $units}]
}

proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# outline
set size [list [$master getWidth] [$master getHeight]]
set outline [list [$die dx] [$die dy]]
result [expr {[$master getType] eq "BLOCK" && $size eq $outline && [$die xMin] == 0 && [$die yMin] == 0}] outline \
  "[$master getType] of [um [lindex $size 0]] by [um [lindex $size 1]] um, die [um [lindex $outline 0]] by [um [lindex $outline 1]] um"

# pins
# each pin of the abstract must have exactly the shapes of the layout's pin
set layout_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [shapes $boxes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
}

set matched 0
set layers {}
dict for {name pin} $layout_pins {
  lassign $pin type direction layout_shapes
  if {$type in {POWER GROUND}} {
    continue
  }
  if {![dict exists $abstract_pins $name]} {
    result 0 pin/$name "missing from the abstract"
    continue
  }
  lassign [dict get $abstract_pins $name] abstract_type abstract_direction abstract_shapes
  if {$abstract_direction ne $direction} {
    result 0 pin/$name "$abstract_direction in the abstract, $direction in the layout"
  } elseif {[lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]] ne [lsort -unique [lmap shape $layout_shapes {lindex $shape 0}]]} {
    result 0 pin/$name "on [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]] in the abstract, on [lsort -unique [lmap shape $layout_shapes {lindex $shape 0}]] in the layout"
  } elseif {$abstract_shapes ne $layout_shapes} {
    set shape [lindex $abstract_shapes 0]
    set other [lindex $layout_shapes 0]
    result 0 pin/$name "at [um [lindex $shape 1]], [um [lindex $shape 2]] um in the abstract and at [um [lindex $other 1]], [um [lindex $other 2]] um in the layout"
  } else {
    incr matched
    dict incr layers [lindex $layout_shapes 0 0]
  }
}
dict for {name pin} $abstract_pins {
  if {![dict exists $layout_pins $name]} {
    result 0 pin/$name "in the abstract but not in the layout"
  }
}
set counts [join [lmap {layer count} $layers {format "%d on %s" $count $layer}] ", "]
result [expr {$matched > 0}] pins "$matched signal pins at the layout's positions and layers ($counts)"

# supply pins
foreach net {VDD VSS} type {POWER GROUND} {
  if {![dict exists $abstract_pins $net] || ![dict exists $layout_pins $net]} {
    result 0 supply/$net "missing from the abstract or the layout"
    continue
  }
  lassign [dict get $abstract_pins $net] abstract_type direction abstract_shapes
  lassign [dict get $layout_pins $net] layout_type direction layout_shapes
  set abstract_layers [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]]
  if {$abstract_type ne $type} {
    result 0 supply/$net "use [string tolower $abstract_type] in the abstract"
  } elseif {$abstract_layers ne $supply_pin_layer} {
    result 0 supply/$net "shapes on $abstract_layers, not on $supply_pin_layer alone"
  } elseif {$abstract_shapes ne $layout_shapes} {
    result 0 supply/$net "[llength $abstract_shapes] shapes in the abstract differ from the layout's [llength $layout_shapes]"
  } else {
    result 1 supply/$net "[llength $abstract_shapes] straps on $supply_pin_layer, as in the layout"
  }
}

# routing layers that the layout uses: wires, supply wires, pins, cells
set used {}
set decoder [odb::dbWireDecoder]
set layer_steps [lmap step {PATH JUNCTION SHORT VWIRE VIA TECH_VIA RECT} {set ::odb::dbWireDecoder_$step}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step in $layer_steps} {
        dict set used [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
dict for {name pin} $layout_pins {
  foreach shape [lindex $pin 2] {
    dict set used [lindex $shape 0] 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach cell [dict keys $masters] {
  foreach box [$cell getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} {
    lappend routing [$layer getName]
  }
}
result [expr {[llength $routing] > 0}] layers "the layout uses [join $routing {, }]"

# obstructions
# the union of the obstruction on each used layer must cover the outline
proc covered {rects width height} {
  set xs [lsort -integer -unique [concat 0 $width [lmap rect $rects {lindex $rect 0}] [lmap rect $rects {lindex $rect 2}]]]
  set ys [lsort -integer -unique [concat 0 $height [lmap rect $rects {lindex $rect 1}] [lmap rect $rects {lindex $rect 3}]]]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    if {$x0 < 0 || $x1 > $width} continue
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      if {$y0 < 0 || $y1 > $height} continue
      foreach rect $rects {
        lassign $rect left bottom right top
        if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
          set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  expr {double($area) / (wide($width) * $height)}
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $routing {
  if {![dict exists $obstructions $layer]} {
    result 0 obstruction/$layer "the abstract has no obstruction on a layer that the layout uses"
    continue
  }
  set share [covered [dict get $obstructions $layer] [$master getWidth] [$master getHeight]]
  result [expr {$share >= 1.0}] obstruction/$layer [format "covers %.1f%% of the outline" [expr {100 * $share}]]
}

finish
