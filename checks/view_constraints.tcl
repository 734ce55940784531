package require json
source [file join [file dirname [info script]] view_runs.tcl]

lassign $argv report logs
set sdc_files [lrange $argv 2 end]

# sign-off's own timer, because the router's reads the same views up to
# 7 ps away from sign-off on setup at SS
set timer [list sta -no_init -no_splash -threads 4 -exit [file join [file dirname [info script]] view_slack.tcl]]

# the reference pins are the router's picks of the register nearest each
# clock's mean arrival, and sign-off's timer may pick a neighbour whose clock
# arrives a fraction of a picosecond apart
set tolerance 3.0

# sign-off's figures
if {[llength $sdc_files] == 0} {
  result 0 input "no constraints given"
  finish
}
if {[catch {
  set source [open $report]
  set figures [dict get [json::json2dict [read $source]] figures]
  close $source
} message]} {
  result 0 input "cannot read the figures of $report: $message"
  finish
}

# one fresh timer run for each file, two at a time
file mkdir $logs
set jobs {}
set runs {}
foreach sdc $sdc_files {
  if {![regexp {^(\w+)_(SS|TT|FF)\.sdc$} [file tail $sdc] -> mode corner]} {
    result 0 $sdc "the name gives no mode and corner"
    continue
  }
  set log [file join $logs ${mode}_$corner.log]
  lappend jobs [list $mode/$corner $log [dict create VIEW_SDC $sdc VIEW_CORNER $corner] $timer]
  lappend runs [list $mode $corner $log]
}
run_timers $jobs 2

# worst slack against sign-off's
puts [format "%-9s %-6s %10s %10s %8s" mode check sign-off views diff]
foreach run $runs {
  lassign $run mode corner log
  set line [log_line $log {^slack .*$}]
  if {![regexp {setup (\S+) hold (\S+)$} $line -> view(setup) view(hold)]} {
    set reason [log_line $log {^FAIL.*$}]
    result 0 $mode/$corner "no slack in $log $reason"
    continue
  }
  foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      result 0 $mode/$corner/$check "no $key in $report"
      continue
    }
    set reference [expr {[dict get $figures $key] * 1000.0}]
    set difference [expr {$view($check) - $reference}]
    puts [format "%-9s %-6s %10.3f %10.3f %8.3f" $mode/$corner $check $reference $view($check) $difference]
    result [expr {abs($difference) <= $tolerance}] $mode/$corner/$check \
      [format "%+.3f ps from sign-off (tolerance %.1f ps)" $difference $tolerance]
  }
}
finish
