set out_dir $::env(TIMING_OUT)
set script [file normalize [info script]]

# one mode and corner, started by the loop below
if {[info exists ::env(TIMING_MODE)]} {
  source [file join [file dirname $script] session.tcl]

  # register clock pins that no rising clock edge reaches
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
    }
  }

  set file [open $out_dir/${mode}_$corner.txt w]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f %d" $mode $corner [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] $unclocked]
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out_dir/${mode}_${corner}_hold.rpt
  exit
}

# with no sign-off report given, the figures are only tabled, as the ECO's stage report
set signoff_file ""
set signoff_text ""
if {[info exists ::env(TIMING_SIGNOFF)]} {
  set signoff_file $::env(TIMING_SIGNOFF)
  set file [open $signoff_file]
  set signoff_text [read $file]
  close $file
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set tolerance 1.0
file mkdir $out_dir

# every mode and corner in a session of its own, as many side by side as TIMING_JOBS allows
set modes {func mbist shift}
set corners {SS TT FF}
set jobs [expr {[info exists ::env(TIMING_JOBS)] ? $::env(TIMING_JOBS) : 1}]
set sessions [list]
foreach mode $modes {
  foreach corner $corners {
    file delete -force $out_dir/${mode}_$corner.txt
    lappend sessions [list $mode $corner]
  }
}
while {[llength $sessions] > 0} {
  set running [list]
  foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
    lassign $session mode corner
    puts "timing $mode $corner"
    lappend running [open "|env TIMING_MODE=$mode TIMING_CORNER=$corner openroad -exit -no_init \
      -threads $threads $script > $out_dir/${mode}_$corner.log 2>@1" w]
  }
  flush stdout
  foreach channel $running {
    catch {close $channel}
  }
  set sessions [lrange $sessions $jobs end]
}

# sign-off's figures in ps
proc signoff_ps {key} {
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  if {![regexp "\"$key\"\\s*:\\s*($number)" $::signoff_text -> value]} {
    return ""
  }
  return [expr {$value * 1000.0}]
}

# Sign-off records no total negative slack. It is zero where its worst slack is not negative,
# and missing otherwise.
proc signoff_tns {worst} {
  if {$worst eq "" || $worst < 0} {
    return ""
  }
  return 0.0
}

set faults [list]
set failed 0
set rows [list]
foreach mode $modes {
  foreach corner $corners {
    set figures ""
    if {[file exists $out_dir/${mode}_$corner.txt]} {
      set file [open $out_dir/${mode}_$corner.txt]
      set figures [read $file]
      close $file
    }
    if {[llength $figures] != 7} {
      lappend faults "$mode $corner not timed, see $out_dir/${mode}_$corner.log"
      incr failed 5
      lappend rows [format "%-5s %-2s %s" $mode $corner "not timed"]
      continue
    }
    lassign $figures - - setup setup_tns hold hold_tns unclocked
    set signoff_setup [signoff_ps setup_slack_${mode}_${corner}_ns]
    set signoff_hold [signoff_ps hold_slack_${mode}_${corner}_ns]
    set compared [list setup $setup $signoff_setup "setup tns" $setup_tns [signoff_tns $signoff_setup] \
      hold $hold $signoff_hold "hold tns" $hold_tns [signoff_tns $signoff_hold]]
    set cells [list]
    foreach {figure value reference} $compared {
      if {$signoff_file eq ""} {
        if {$value < 0} {
          lappend faults [format "%s %s %s: %.1f ps" $mode $corner $figure $value]
          incr failed
        }
        lappend cells [format "%9.1f %9s" $value -]
        continue
      }
      if {$reference eq ""} {
        lappend faults "$mode $corner $figure: no sign-off figure"
        incr failed
        lappend cells [format "%9.1f %9s" $value -]
        continue
      }
      if {abs($value - $reference) > $tolerance} {
        lappend faults [format "%s %s %s: %.1f ps against sign-off's %.1f ps" $mode $corner $figure $value $reference]
        incr failed
      }
      lappend cells [format "%9.1f %9.1f" $value $reference]
    }
    if {$unclocked > 0} {
      lappend faults "$mode $corner: $unclocked register clock pins without a rising clock edge"
      incr failed
    }
    lappend rows [format "%-5s %-2s %s %9d" $mode $corner [join $cells " "] $unclocked]
  }
}

set title "timing of $::env(TIMING_DB), in ps"
if {$signoff_file ne ""} {
  set title "timing of $::env(TIMING_DB) against $signoff_file, in ps"
}
set lines [list $title \
  [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s" mode setup sign-off "setup tns" sign-off \
    hold sign-off "hold tns" sign-off unclocked] {*}$rows]
set sessions [expr {[llength $modes] * [llength $corners]}]
if {$failed > 0} {
  lappend lines {*}[lmap fault $faults {string cat "  " $fault}] \
    "TIMING FAIL: $failed of [expr {$sessions * 5}] checks"
} else {
  if {$signoff_file eq ""} {
    lappend lines "TIMING PASS: no negative slack, every register clocked in $sessions sessions"
  } else {
    lappend lines "TIMING PASS: [expr {$sessions * 4}] figures within $tolerance ps of sign-off, every register clocked in $sessions sessions"
  }
}
set file [open $out_dir/table.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failed > 0}]
