# slow corner for setup, fast corner for hold
# the SRAMs have a typical view only, which serves both corners under the
# derates of the constraints
set fast_lib_files {}
foreach lib $slow_lib_files {
  lappend fast_lib_files [string map {_SS_ _FF_} $lib]
}

define_corners slow fast
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}

# repair after the tree
# the kit's delay cells stay barred except for hold repair
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# options of the hold repairs that belong to the router, from tools/
set hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
  source $::env(HOLD_REPAIR_HOOK)
}

set cts_setup_margin 10
set cts_hold_margin 5
set route_setup_margin 10
set route_hold_margin 5

# SRAM write inputs lose about 5 ps of hold from estimated to extracted
# wires, more than other ends, so the repairs before routing give them that
# much more hold uncertainty than the constraints' 30 ps at the SRAM clock pins
set sram_hold_uncertainty 35

# the ECO round reads its own extraction, which sign-off read up to 2 ps
# worse on hold at the fast corner. since the hold repairs pad only the ends
# under their margin, the worst ends sit at the margin itself: run m4 read
# +3.1 ps here and +1.1 ps in sign-off, so the round keeps 5 ps.
set eco_setup_margin 0
set eco_hold_margin 5

# a speed grade can keep more, where sign-off reads some ends further from
# this round's extraction than that
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# both modes, for repairs behind the tree
# in shift all six clock ports carry the test clock, so hold is also checked
# between the six trees. the functional mode keeps the corners' scenes.
proc read_modes {} {
  global slow_lib_files fast_lib_files
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_lib_files
  define_scene shift_fast -mode shift -liberty $fast_lib_files
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
}

proc add_sram_hold_margin {} {
  global sram_hold_uncertainty
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend clock_pins [get_pins [$inst getName]/clk]
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $clock_pins
  }
  set_mode func
}
