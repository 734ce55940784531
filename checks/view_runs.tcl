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

# each job is an item, a log, the environment that it adds and a command.
# the timer runs go side by side, at most limit at a time, each with its own
# log.
proc run_timers {jobs limit} {
  set running {}
  foreach job $jobs {
    lassign $job item log environment command
    if {[llength $running] == $limit} {
      set running [lassign $running oldest]
      close_run {*}$oldest
    }
    dict for {name value} $environment {
      set ::env($name) $value
    }
    lappend running [list [open [list | {*}$command > $log 2>@1] w] $item $log]
  }
  foreach run $running {
    close_run {*}$run
  }
}

proc close_run {channel item log} {
  if {[catch {close $channel}]} {
    result 0 $item "the timer stopped, see $log"
  }
}

# the line of a log that matches a pattern, or empty
proc log_line {log pattern} {
  if {[catch {open $log} source]} {
    return ""
  }
  set text [read $source]
  close $source
  lindex [regexp -all -inline -line $pattern $text] 0
}
