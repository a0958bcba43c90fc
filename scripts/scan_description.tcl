set db_file $::env(VIEW_DB)
set chain_file $::env(CHAIN_FILE)
set json_file $::env(SCAN_JSON)
set summary_file $::env(SCAN_SUMMARY)
set lib_dir $::env(LIB_DIR)
set shift_sdc flow/sdc/rre_shift.sdc
set chain_count 16

foreach file [list $db_file $chain_file $shift_sdc] {
  if {![file exists $file]} {
    puts "FAIL scan_description: no file at $file"
    exit 1
  }
}
read_db $db_file
set block [ord::get_db_block]

# shift settings as the shift constraints set them
foreach flavour {L R SL} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${flavour}VT_SS_nldm] $group].lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
set case_values [dict create]
rename set_case_analysis kept_set_case_analysis
proc set_case_analysis {value objects} {
  foreach port $objects {
    dict set ::case_values [get_full_name $port] $value
  }
  kept_set_case_analysis $value $objects
}
read_sdc $shift_sdc
set shift_period [get_property [get_clocks clk] period]

# Stages that carry the shift value: a flop's SI, a lockup latch's D, a buffer or an inverter,
# or the scan_out port. Each stage is {kind object inverting}.
proc next_stages {net} {
  set found [list]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] 0]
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
      lappend found [list flop $inst 0]
    } elseif {[regexp {^DLL|^DHL} $master] && $pin eq "D"} {
      lappend found [list latch $inst 0]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found [list buffer $inst 0]
    } elseif {[regexp {^INV} $master]} {
      lappend found [list buffer $inst 1]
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

# netlist name, without the escapes that the database keeps
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Each chain from its scan_in port. The inversion of a position is the parity of inverting
# stages from scan_in to the flop's SI, so the flop holds the shifted bit XOR that parity. QN
# adds one after every flop.
set chains [list]
set faults [list]
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set frontier [list [list [$port getNet] 0 0 0]]
  set flops [list]
  set latches [list]
  set buffers 0
  set inverters 0
  set scan_out ""
  set output_parity 0
  set seen [dict create]
  while {$scan_out eq ""} {
    set stages [list]
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier entry]
      lassign $entry net parity plain_count inverting_count
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach stage [next_stages $net] {
        lassign $stage kind object inverting
        set after [expr {($parity + $inverting) % 2}]
        if {$kind eq "buffer"} {
          lappend frontier [list [output_net $object] $after \
            [expr {$plain_count + !$inverting}] [expr {$inverting_count + $inverting}]]
        } else {
          lappend stages [list $kind $object $after $plain_count $inverting_count]
        }
      }
    }
    if {[llength $stages] != 1} {
      lappend faults "chain $chain forks or breaks after [llength $flops] flops ([llength $stages] next stages)"
      break
    }

    # only the buffers and inverters on the way to the one next stage count
    lassign [lindex $stages 0] kind object parity plain_count inverting_count
    incr buffers $plain_count
    incr inverters $inverting_count
    switch $kind {
      port {
        set scan_out $object
        set output_parity $parity
      }
      latch {
        lappend latches [list [plain [$object getName]] [llength $flops]]
        set frontier [list [list [[$object findITerm Q] getNet] $parity 0 0]]
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          lappend faults "$name is on chains [dict get $on_chain $name] and $chain"
          break
        }
        dict set on_chain $name $chain
        lappend flops [list $name $parity]
        set frontier [list [list [[$object findITerm QN] getNet] [expr {($parity + 1) % 2}] 0 0]]
      }
    }
  }
  if {$scan_out ne "" && $scan_out ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends on $scan_out"
  }
  lappend chains [dict create chain $chain scan_out $scan_out flops $flops latches $latches \
    buffers $buffers inverters $inverters output_inversion $output_parity]
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}
if {[dict size $on_chain] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
}

# the chain report of the stitching must give the same chains, flop by flop
set described [dict create]
set report [open $chain_file]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) output_inversion ([01])} $line -> chain length inversion]} {
    dict set described $chain length $length
    dict set described $chain output_inversion $inversion
  } elseif {[regexp {^(\d+) (\d+) ([01]) (\S+) \S+$} $line -> chain position inversion name]} {
    dict set described $chain position $position [list $name $inversion]
  }
}
close $report
foreach traced $chains {
  set chain [dict get $traced chain]
  set flops [dict get $traced flops]
  if {![dict exists $described $chain length]} {
    lappend faults "chain $chain not in the chain report"
    continue
  }
  if {[dict get $described $chain length] != [llength $flops]} {
    lappend faults "chain $chain has [llength $flops] flops, the chain report [dict get $described $chain length]"
    continue
  }
  if {[dict get $described $chain output_inversion] != [dict get $traced output_inversion]} {
    lappend faults "chain $chain inverts [dict get $traced output_inversion] from scan_in to scan_out, the chain report [dict get $described $chain output_inversion]"
  }
  set position 0
  foreach flop $flops {
    if {![dict exists $described $chain position $position]} {
      lappend faults "chain $chain position $position not in the chain report"
      break
    }
    if {[dict get $described $chain position $position] ne $flop} {
      lappend faults "chain $chain position $position is $flop, the chain report [dict get $described $chain position $position]"
      break
    }
    incr position
  }
}
if {[dict size $described] != $chain_count} {
  lappend faults "the chain report describes [dict size $described] chains"
}

if {[llength $faults] > 0} {
  puts "FAIL scan_description: [join [lrange $faults 0 5] {; }]"
  exit 1
}

# description, then a summary for the integration notes
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set json [open $json_file w]
puts $json "\{"
puts $json "  \"design\": \"rre\","
puts $json "  \"database\": [json_string $db_file],"
puts $json "  \"inversion\": \"parity of inverting stages from scan_in to the flop's SI; the flop holds the shifted bit XOR this value\","
puts $json "  \"shift\": \{"
puts $json "    \"clock\": \"clk\","
puts $json "    \"period_ns\": [expr {$shift_period / 1000.0}],"
puts $json "    \"edge\": \"rise\","
foreach port {test_mode bist_mode} {
  if {![dict exists $case_values $port]} {
    puts "FAIL scan_description: $shift_sdc sets no case analysis on $port"
    exit 1
  }
  puts $json "    \"$port\": [dict get $case_values $port],"
}
puts $json "    \"scan_en\": \{\"shift\": 1, \"capture\": 0\},"
puts $json "    \"end\": \"rst_n and axil_rst_n low together, because the shift loads every register of both clock domains\""
puts $json "  \},"
puts $json "  \"chains\": \["
set last [expr {[llength $chains] - 1}]
set index 0
foreach traced $chains {
  set chain [dict get $traced chain]
  puts $json "    \{"
  puts $json "      \"chain\": $chain,"
  puts $json "      \"scan_in\": \"scan_in\[$chain\]\","
  puts $json "      \"scan_out\": [json_string [dict get $traced scan_out]],"
  puts $json "      \"length\": [llength [dict get $traced flops]],"
  puts $json "      \"output_inversion\": [dict get $traced output_inversion],"
  puts $json "      \"buffers\": [dict get $traced buffers],"
  puts $json "      \"inverters\": [dict get $traced inverters],"
  set latches [lmap latch [dict get $traced latches] {
    format "\{\"instance\": %s, \"before_position\": %d\}" [json_string [lindex $latch 0]] [lindex $latch 1]
  }]
  puts $json "      \"lockup_latches\": \[[join $latches {, }]\],"
  puts $json "      \"flops\": \["
  set position 0
  set rows [list]
  foreach flop [dict get $traced flops] {
    lassign $flop name parity
    lappend rows "        \{\"position\": $position, \"instance\": [json_string [plain $name]], \"inversion\": $parity\}"
    incr position
  }
  puts $json [join $rows ",\n"]
  puts $json "      \]"
  puts $json "    \}[expr {$index < $last ? "," : ""}]"
  incr index
}
puts $json "  \]"
puts $json "\}"
close $json

set summary [open $summary_file w]
puts $summary [format "%-5s %-12s %-13s %6s %9s %7s %9s %8s  %s" chain scan_in scan_out length inversion latches inverters buffers "first and last flop"]
set lengths [list]
set latch_total 0
foreach traced $chains {
  set chain [dict get $traced chain]
  set flops [dict get $traced flops]
  lappend lengths [llength $flops]
  incr latch_total [llength [dict get $traced latches]]
  puts $summary [format "%-5d %-12s %-13s %6d %9d %7d %9d %8d  %s .. %s" $chain "scan_in\[$chain\]" \
    [dict get $traced scan_out] [llength $flops] [dict get $traced output_inversion] \
    [llength [dict get $traced latches]] [dict get $traced inverters] [dict get $traced buffers] \
    [plain [lindex $flops 0 0]] [plain [lindex $flops end 0]]]
}
close $summary

puts [format "PASS scan_description: %d chains of %d to %d flops, %d scan flops, %d lockup latches, the same as %s flop by flop; shift at %.1f ns, test_mode %s, bist_mode %s" \
  [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_flops \
  $latch_total $chain_file [expr {$shift_period / 1000.0}] [dict get $case_values test_mode] \
  [dict get $case_values bist_mode]]
