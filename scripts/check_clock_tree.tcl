set db_file $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set sdc_file flow/sdc/rre_$mode.sdc
set tag "$mode $corner"

# a macro clock pin must arrive within the registers' range, give or take the hold uncertainty
set macro_tolerance 8.0

proc stop {message} {
  puts "CLOCK TREE $::tag FAIL: $message"
  exit 1
}

foreach file [list $db_file $sdc_file] {
  if {![file exists $file]} {
    stop "no file at $file"
  }
}

# one corner at a time, so that a generated clock takes no latency from another corner
suppress_message STA 1212
set libraries [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_*.lib $::env(LIB_DIR)/fake*.lib]
if {[llength $libraries] < 5} {
  stop "no $corner libraries in $::env(LIB_DIR)"
}
foreach library $libraries {
  read_liberty $library
}
read_db $db_file
if {$spef ne "" && [file exists $spef]} {
  # the extraction names hierarchy with its own divider, given in the header
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated"
}
set ::clock_tree_built 1
read_sdc $sdc_file

# setup is judged at the slow corner with late arrivals, hold at the fast one with early ones
set arrival [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]

# sinks: register clock pins and macro clock pins, each with the clocks that reach it
set macro_masters [dict create]
set sink_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macro_masters [[$inst getMaster] getName] 1
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string match -nocase *clk* $name]} {
      set pin [get_pins [$inst getName]/$name]
      dict set sink_pins [get_full_name $pin] $pin
    }
  }
}

set sinks [dict create]
set unclocked [list]
set untimed [list]
set faults [list]
dict for {name pin} $sink_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[dict exists $macro_masters $master] ? "macros" : "registers"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set value [get_property $pin $arrival]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    lappend untimed $name
    continue
  }
  foreach clock $clocks {
    dict lappend sinks [list [get_name $clock] $kind] [list $value $name]
  }
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, as in shift
if {[llength $untimed] > 0} {
  if {$mode eq "shift"} {
    puts "clock_tree $mode $corner note [llength $untimed] clock pins behind the clock gate held open get no arrival from OpenSTA and are left out"
  } else {
    lappend faults "[llength $untimed] clock pins without an arrival, such as [lindex $untimed 0]"
  }
}
if {[dict size $sinks] == 0} {
  stop "no clocked register in $db_file"
}

# registers that hang on the clock port's own net have no tree in front of them
set root_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
set untreed 0
foreach pin [get_pins -of_objects $root_net] {
  incr untreed [dict exists $sink_pins [get_full_name $pin]]
}

if {[llength $unclocked] > 0} {
  lappend faults "[llength $unclocked] clock pins reached by no clock, such as [lindex $unclocked 0]"
}
if {$untreed > 0} {
  lappend faults "$untreed clock pins on the clk port's own net, no tree"
}

foreach key [lsort [dict keys $sinks]] {
  lassign $key clock kind
  set values [lmap sink [dict get $sinks $key] {lindex $sink 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  dict set range $clock $kind [list $low $high]
  puts [format "clock_tree %s %s %s %s %d insertion %.1f mean %.1f max %.1f skew %.1f" \
    $mode $corner $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}

# macros on the register tree, neither early nor late against it
foreach clock [dict keys $range] {
  if {![dict exists $range $clock macros]} {
    continue
  }
  if {![dict exists $range $clock registers]} {
    lappend faults "$clock reaches macros but no registers"
    continue
  }
  lassign [dict get $range $clock registers] low high
  set outside [list]
  foreach sink [dict get $sinks [list $clock macros]] {
    lassign $sink value name
    if {$value < $low - $macro_tolerance || $value > $high + $macro_tolerance} {
      lappend outside [format "%s %.1f" $name $value]
    }
  }
  if {[llength $outside] > 0} {
    lappend faults [format "%d %s macro clock pins outside the registers' %.1f to %.1f ps: %s" \
      [llength $outside] $clock $low $high [join [lrange $outside 0 3] {, }]]
  }
}

# clock-path slew only where the constraints limit it
set constraints ""
foreach file [glob flow/sdc/*.sdc] {
  set handle [open $file]
  append constraints [read $handle]
  close $handle
}
if {[regexp {set_max_transition\s+([0-9.]+)[^\n]*-clock_path} $constraints -> slew_limit]} {
  set tree_pins [dict create]
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      dict set tree_pins [get_full_name $pin] $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input" && [regexp {^(BUF|INV|ICG|CKINV|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  set worst 0.0
  set over 0
  dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    incr over [expr {$slew > $slew_limit}]
  }
  puts [format "clock_tree %s %s slew %d tree pins, worst %.1f ps, limit %s ps" $mode $corner [dict size $tree_pins] $worst $slew_limit]
  if {$over > 0} {
    lappend faults [format "%d clock-tree pins over the %s ps slew limit, worst %.1f" $over $slew_limit $worst]
  }
} else {
  puts "clock_tree $mode $corner slew not limited by the SDC"
}

if {[llength $faults] > 0} {
  stop "[join $faults {; }] ($parasitics parasitics)"
}
puts "CLOCK TREE $tag PASS: $parasitics parasitics"
