source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set sdc $views/func_model_$corner.sdc
set netlist $views/$design.v
set out $::env(VIEW_OUT)

proc give_up {detail} {
  puts "FAIL  $detail"
  exit 1
}

set inputs [list $sdc $netlist]
if {$side eq "model"} {
  lappend inputs $::env(VIEW_LIB)
} else {
  lappend inputs $views/${design}_$corner.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# timing groups on output pins in the kit's libraries
suppress_msg 1212

# the block flat with the kit's libraries, or its model alone under a top
# module that has the block's ports
if {$side eq "flat"} {
  foreach lib $slow_lib_files {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {[catch {read_liberty $lib} message]} {
      give_up "cannot read $lib: $message"
    }
  }
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    give_up "cannot link $netlist: $message"
  }
  if {[catch {read_spef $views/${design}_$corner.spef} message]} {
    give_up "cannot read the parasitics: $message"
  }
} else {
  if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
    give_up "cannot read $::env(VIEW_LIB): $message"
  }
  set source [open $netlist]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations $line
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $source
  set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
  set top [file join [file dirname $out] ${design}_top.v]
  set wrapper [open $top w]
  puts $wrapper "module ${design}_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "$design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  if {[catch {read_verilog $top; link_design ${design}_top} message]} {
    give_up "cannot link the model under $top: $message"
  }
}

# constraints of the model
# both sides count each port budget from its clock's edge at the port,
# because the registers that the reference pins name are not in the model.
# commands that name the SRAMs or inner cells are left out of the model's
# side, whose arcs hold them already. the on-chip variation derates stay on
# both sides, because the model's clock-to-output arcs are written without
# them.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set commands {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {$side eq "model" && ([regexp {\[get_(cells|pins|lib_cells)} $line])} {
    continue
  }
  lappend commands $line
}
set probe [file join [file dirname $out] probe_${side}_$corner.sdc]
set file [open $probe w]
puts $file [join $commands \n]
close $file

sta::redirect_string_begin
set failed [catch {read_sdc $probe} message]
set text [sta::redirect_string_end]
if {$failed} {
  give_up "cannot read $probe: $message"
}
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    give_up "$probe: $line"
  }
}

# ports with a budget to a clock
set clocked {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay -clock .*(\[get_ports [^\]]*\])$} $command -> direction query]} {
    foreach port [eval [string range $query 1 end-1]] {
      dict set clocked [get_full_name $port] $direction
    }
  }
}
if {[dict size $clocked] == 0} {
  give_up "no port with an input or output delay in $sdc"
}

# worst setup and hold slack at each port, in ps
set_cmd_units -time ps
set table [open $out w]
dict for {name direction} $clocked {
  set port [get_ports $name]
  puts $table [join [list $name $direction [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
puts "arcs $side $corner [dict size $clocked] ports"
