# step of a stage that this session runs, empty in the session that starts the steps
proc flow_step {} {
  if {[info exists ::env(FLOW_STEP)]} {
    return $::env(FLOW_STEP)
  }
  return ""
}

# Steps one after another, each in a session of its own on the same script, given as the step,
# its corners and optionally its constraints. A failed step stops the stage.
proc run_steps {script steps} {
  foreach entry $steps {
    lassign $entry step corners sdc
    if {$sdc eq ""} {
      set sdc $::env(SDC_FILE)
    }
    puts "== step $step, corners $corners, constraints $sdc"
    flush stdout
    exec env FLOW_STEP=$step FLOW_CORNERS=$corners SDC_FILE=$sdc \
      openroad -exit -no_init -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  }
}

# A step beside this session, with one thread and its output in a log. finish_step waits for it,
# prints the log and tells whether it passed.
proc start_step {script step log {variables {}}} {
  set command [list env FLOW_STEP=$step {*}$variables openroad -exit -no_init -threads 1 $script]
  return [open |[concat $command [list > $log 2>@1]] w]
}

proc finish_step {channel log} {
  set failed [catch {close $channel}]
  set file [open $log]
  puts [read $file]
  close $file
  return [expr {!$failed}]
}
