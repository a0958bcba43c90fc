proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master getType] eq "CORE_SPACER"} {
    return filler
  }
  set name [$master getName]
  foreach {pattern kind} {SDF* scan_flop DFF* flop DLL* latch ICG* clock_gate BUF* buffer INV* inverter TIE* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc master_flavour {master} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    return [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return none
}

# cell counts, areas and timing of a stage, in a few lines
proc stage_report {stage {extra {}} {timing 1}} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set kinds [dict create]
  set flavours [dict create]
  set cell_area 0.0
  set tap_area 0.0
  set filler_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [master_kind $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
    dict incr kinds $kind
    if {$kind eq "macro"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {$kind eq "tap"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {$kind eq "filler"} {
      set filler_area [expr {$filler_area + $area}]
      continue
    }
    incr cells
    dict incr flavours [master_flavour $master]
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]

  set lines [list]
  lappend lines "stage $stage"
  lappend lines [format "core %.3f x %.3f um, %.0f um2" [expr {double([$core dx]) / $um}] [expr {double([$core dy]) / $um}] $core_area]
  lappend lines [format "cells %d (taps, fillers and macros not counted)" $cells]
  foreach kind [lsort [dict keys $kinds]] {
    lappend lines [format "  %-11s %7d" $kind [dict get $kinds $kind]]
  }
  foreach flavour [lsort [dict keys $flavours]] {
    set count [dict get $flavours $flavour]
    lappend lines [format "  %-11s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  lappend lines [format "area cells %.1f um2, taps %.1f um2, fillers %.1f um2, macros %.1f um2" \
    $cell_area $tap_area $filler_area $macro_area]
  lappend lines [format "utilisation %.1f%% (cells and macros over the core), %.1f%% with taps" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

  # setup at SS and hold at FF, or both at the one corner loaded
  if {$timing} {
    foreach side {max min} check {setup hold} corner {SS FF} {
      if {[llength $::corners] == 1} {
        set corner $::corners
      }
      lappend lines [format "%s %s worst %.1f ps, tns %.1f ps" $check $corner \
        [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  foreach line $extra {
    lappend lines $line
  }

  set file [open $::report_dir/$stage.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# lines handed from one step of a stage to a later one
proc save_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
}

proc load_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}
