set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set views $results/views
file mkdir $views

set view_corners {SS TT FF}
set model_sdc $views/func_model.sdc

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $results/final.odb

  # abstract
  # every layer that the block uses is blocked whole, so the top routes
  # over the block only above M7
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # netlist
  file copy -force $results/final.v $views/$design.v

  # constraints
  # both modes go out as committed. they choose the SRAM derate and the
  # reference pin of each port budget at the corner that reads them, which
  # a file from write_sdc would fix to one session's.
  file copy -force $::env(SDC_FILE) $views/func.sdc
  file copy -force $::env(SHIFT_SDC_FILE) $views/shift.sdc

  # the timing models would count the clock ports' driving cell into every
  # arc, so they are written from a copy of the functional constraints
  # without it
  set source [open $::env(SDC_FILE)]
  set lines [split [read -nonewline $source] \n]
  close $source
  set model [open $model_sdc w]
  foreach line $lines {
    if {![string match set_driving_cell* [string trimleft $line]]} {
      puts $model $line
    }
  }
  close $model

  # parasitics
  # the kit's rules hold a single process corner, so every corner's SPEF
  # carries the same extraction
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner $view_corners {
    write_spef $views/${design}_$corner.spef
  }
} else {
  # timing model of one corner
  # with several corners loaded, every model takes the slow corner's
  # clock-to-output, so each corner has a session of its own
  set corner $::env(VIEW_CORNER)
  if {$corner ni $view_corners} {
    error "VIEW_CORNER must be one of $view_corners, not $corner"
  }
  # the constraints choose the SRAM derate by the role that sign-off gives
  # each corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

  read_db $results/final.odb
  foreach lib $slow_lib_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_spef $views/${design}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  set liberty $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

  # caveat on the SRAMs
  set source [open $liberty]
  set text [read $source]
  close $source
  set note "/* Arcs and checks through the SRAMs rest on their typical-corner view\n   under the derates of func.sdc, so they are estimates. */\n"
  set model [open $liberty w]
  puts -nonewline $model $note$text
  close $model
}
