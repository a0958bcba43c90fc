set db_file $::env(CHECK_DB)
set chain_file $::env(CHECK_CHAIN_FILE)
set chain_count 16
set balance 0.10

foreach file [list $db_file $chain_file] {
  if {![file exists $file]} {
    puts "FAIL chain_balance: no file at $file"
    exit 1
  }
}
read_db $db_file
set block [ord::get_db_block]

# next stages on a scan net: a flop's SI, a lockup latch, a buffer or inverter, or a scan_out port
proc next_stages {net} {
  set found [list]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found [list buffer $inst]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}

# each chain from its scan_in port; a buffer that leads nowhere is left behind
set lengths [list]
set faults [list]
set on_chain [dict create]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set frontier [list [$port getNet]]
  set length 0
  set ended 0
  set seen [dict create]
  while {!$ended} {
    set stages [list]
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach stage [next_stages $net] {
        lassign $stage kind object
        if {$kind eq "buffer"} {
          lappend frontier [output_net $object]
        } else {
          lappend stages $stage
        }
      }
    }
    if {[llength $stages] != 1} {
      lappend faults "chain $chain forks or breaks after $length flops ([llength $stages] next stages)"
      break
    }
    lassign [lindex $stages 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends on $object"
        }
        set ended 1
      }
      latch {
        incr latches
        set frontier [list [[$object findITerm Q] getNet]]
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          lappend faults "[$object getName] is on chains [dict get $on_chain [$object getName]] and $chain"
          set ended 1
        } else {
          dict set on_chain [$object getName] $chain
          incr length
          set frontier [list [[$object findITerm QN] getNet]]
        }
      }
    }
  }
  lappend lengths $length
}

# the flow's chain description must give the same lengths
set described [dict create]
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set described $chain $length
  }
}
close $file
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $described $chain]} {
    lappend faults "chain $chain not in the chain report"
  } elseif {[dict get $described $chain] != [lindex $lengths $chain]} {
    lappend faults "chain $chain has [lindex $lengths $chain] flops, the report [dict get $described $chain]"
  }
}
if {[dict size $described] != $chain_count} {
  lappend faults "the chain report describes [dict size $described] chains"
}
if {[dict size $on_chain] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
if {$spread > 100.0 * $balance + 1e-9} {
  lappend faults [format "longest %.1f%% above shortest" $spread]
}
set detail [format "%d chains of %d to %d flops (%.2f%% apart, limit %.0f%%), %d of %d scan flops, %d lockup latches" \
  [llength $lengths] $shortest $longest $spread [expr {100.0 * $balance}] [dict size $on_chain] $scan_flops $latches]
if {[llength $faults] > 0} {
  puts "FAIL chain_balance: $detail; [join [lrange $faults 0 5] {; }]"
  exit 1
}
puts "PASS chain_balance: $detail, as the chain report gives"
