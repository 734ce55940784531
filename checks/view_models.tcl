source [file join [file dirname [info script]] view_runs.tcl]

lassign $argv logs
set models [lrange $argv 1 end]

# sign-off's timer, which times the chip top on these models
set timer [list sta -no_init -no_splash -threads 4 -exit [file join [file dirname [info script]] view_arcs.tcl]]
set tolerance 3.0

if {[llength $models] == 0} {
  result 0 input "no timing model given"
  finish
}

# the block flat and its model alone, each corner in two fresh timer runs
file mkdir $logs
set jobs {}
set corners {}
foreach model $models {
  if {![regexp {_(SS|TT|FF)\.lib$} [file tail $model] -> corner]} {
    result 0 $model "the name gives no corner"
    continue
  }
  foreach side {flat model} {
    set environment [dict create VIEW_SIDE $side VIEW_CORNER $corner VIEW_LIB $model \
      VIEW_OUT [file join $logs ${side}_$corner.tsv]]
    lappend jobs [list $side/$corner [file join $logs ${side}_$corner.log] $environment $timer]
  }
  lappend corners $corner
}
run_timers $jobs 2

proc read_arcs {file} {
  set arcs {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] port direction setup hold
    dict set arcs $port [list $direction $setup $hold]
  }
  close $source
  return $arcs
}

# arc by arc: setup and hold of each input, latest and earliest output
puts [format "%-6s %-12s %6s %9s  %s" corner arc count worst port]
foreach corner $corners {
  foreach side {flat model} {
    set file [file join $logs ${side}_$corner.tsv]
    if {[catch {read_arcs $file} found] || [dict size $found] == 0} {
      result 0 $corner/$side "cannot read the arcs in $file [log_line [file join $logs ${side}_$corner.log] {^FAIL.*$}]"
      continue
    }
    set arcs($side) $found
  }
  if {![info exists arcs(flat)] || ![info exists arcs(model)]} {
    continue
  }
  set kinds {input {setup hold} output {"output max" "output min"}}
  foreach kind [concat {*}[dict values $kinds]] {
    set count($kind) 0
    set worst($kind) {0.0 -}
  }
  dict for {port flat} $arcs(flat) {
    lassign $flat direction
    if {![dict exists $arcs(model) $port]} {
      result 0 $corner/$port "no arc in the model"
      continue
    }
    foreach kind [dict get $kinds $direction] index {1 2} {
      set block_slack [lindex $flat $index]
      set model_slack [lindex [dict get $arcs(model) $port] $index]
      if {![string is double -strict $block_slack] || ![string is double -strict $model_slack]
          || abs($block_slack) > 1e6 || abs($model_slack) > 1e6} {
        result 0 $corner/$kind/$port "not timed: $block_slack flat, $model_slack in the model"
        continue
      }
      set difference [expr {$model_slack - $block_slack}]
      incr count($kind)
      if {abs($difference) > abs([lindex $worst($kind) 0])} {
        set worst($kind) [list $difference $port]
      }
      if {abs($difference) > $tolerance} {
        result 0 $corner/$kind/$port [format "slack %.3f ps in the model, %.3f ps flat" $model_slack $block_slack]
      }
    }
  }
  foreach kind [concat {*}[dict values $kinds]] {
    lassign $worst($kind) difference port
    puts [format "%-6s %-12s %6d %+9.3f  %s" $corner $kind $count($kind) $difference $port]
    result [expr {$count($kind) > 0 && abs($difference) <= $tolerance}] $corner/$kind \
      [format "%d arcs, worst %+.3f ps at %s (tolerance %.1f ps)" $count($kind) $difference $port $tolerance]
  }
  array unset arcs
}
finish
