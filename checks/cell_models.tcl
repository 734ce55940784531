#!/usr/bin/env tclsh
# usage: cell_models.tcl KIT_VERILOG_DIR OUTPUT_FILE

if {[llength $argv] != 2} {
  puts stderr "usage: cell_models.tcl KIT_VERILOG_DIR OUTPUT_FILE"
  exit 2
}
lassign $argv kit_dir output_file

set kit_files [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $kit_files] == 0} {
  puts stderr "cell_models: no RVT cell models in $kit_dir"
  exit 1
}

# primitives and modules of the kit files
set primitives [dict create]
set modules {}
foreach path $kit_files {
  set channel [open $path]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block {}
    }
    if {$kind eq ""} {
      continue
    }
    lappend block $line
    if {[regexp "^\\s*end$kind\\M" $line]} {
      if {$kind eq "module"} {
        lappend modules [join $block \n]
      } elseif {![dict exists $primitives $name]} {
        dict set primitives $name [join $block \n]
      }
      set kind ""
    }
  }
  close $channel
}

# the kit models only the RVT cells, and the LVT and SLVT cells have the same
# function, so each module is written once for every threshold flavour
set channel [open $output_file.new w]
puts $channel "`timescale 1ns/10ps\n"
dict for {name block} $primitives {
  puts $channel "$block\n"
}
foreach flavour {R L SL} {
  foreach block $modules {
    puts $channel "`celldefine"
    puts $channel [regsub -all {_ASAP7_75t_R\M} $block _ASAP7_75t_$flavour]
    puts $channel "`endcelldefine\n"
  }
}
close $channel
file rename -force $output_file.new $output_file
puts "cell_models: [dict size $primitives] primitives, [llength $modules] cells in 3 flavours"
