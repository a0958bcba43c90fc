set db_file $::env(CHECK_DB)

# the channels have room for about five hold buffers an input, counted per macro
set per_input 5
set macro_count 18

# repair_timing -hold names its cells hold1, hold2 and so on
set hold_name {^hold[0-9]+$}

if {![file exists $db_file]} {
  puts "FAIL hold_buffers: no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set total_holds 0
foreach inst [$block getInsts] {
  incr total_holds [regexp $hold_name [$inst getName]]
}

# back from each functional input pin through buffers, counting the hold cells
set lines [list]
set faults [list]
set macros 0
set inputs_all 0
set holds_all 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set inputs 0
  set holds [dict create]
  set worst 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [string match TIE* [[$source getMaster] getName]]} {
      continue
    }
    incr inputs
    set count 0
    while {$source ne "NULL" && [regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      if {[regexp $hold_name [$source getName]]} {
        incr count
        dict set holds [$source getName] 1
      }
      set net [single_input $source]
      set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    }
    set worst [expr {max($worst, $count)}]
  }
  set count [dict size $holds]
  set limit [expr {$per_input * $inputs}]
  incr inputs_all $inputs
  incr holds_all $count
  lappend lines [format "  %-28s %-18s %3d inputs %5d hold cells (limit %d), at most %d on one input" \
    [$inst getName] [$master getName] $inputs $count $limit $worst]
  if {$count > $limit} {
    lappend faults [format "%s has %d hold cells for %d inputs" [$inst getName] $count $inputs]
  }
}

foreach line [lsort $lines] {
  puts $line
}
if {$macros != $macro_count} {
  lappend faults "$macros macros, not $macro_count"
}
set detail [format "%d hold cells in front of %d inputs of %d macros, %d in the whole design" \
  $holds_all $inputs_all $macros $total_holds]
if {[llength $faults] > 0} {
  puts "FAIL hold_buffers: $detail; [join [lrange $faults 0 5] {; }]"
  exit 1
}
if {$total_holds == 0} {
  puts "note: the database holds no hold cells, so hold repair has not run on it"
}
puts "PASS hold_buffers: $detail, every macro within $per_input an input"
