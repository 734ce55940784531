source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set netlist $views/$design.v
set spef $views/${design}_$corner.spef

proc give_up {detail} {
  puts "FAIL  $detail"
  exit 1
}

foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# the kit's libraries give timing groups on output pins, which the timer
# ignores with a warning for each
suppress_msg 1212

# the delivered views alone, with the kit's libraries of the corner
foreach lib $slow_lib_files {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {[catch {read_liberty $lib} message]} {
    give_up "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  give_up "cannot link $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}

# a query that matches nothing is only a warning to the timer, so every
# warning while the constraints are read counts as a failure
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$failed} {
  give_up "cannot read $sdc: $message"
}
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    give_up "$sdc: $line"
  }
}

# the checks that sign-off enables beside the constraints
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]
puts "parasitics: [join [split $annotation \n] {, }]"

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "slack %s %s setup %.3f hold %.3f" [file tail $sdc] $corner $setup $hold]
