set scan_chain_count 16
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return [$bterm getNet]
}

# the new flop takes the old one's name and nets, its scan input stays open until stitching
proc swap_scan_flops {block} {
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set scan_enable [port_net $block scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plain_flop} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}

# a flop's clock is the gate that drives its clock net, or the net itself
proc clock_domain {flop} {
  global clock_domains
  set net [[$flop findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists clock_domains($name)]} {
    set clock_domains($name) $name
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_domains($name) [[$iterm getInst] getName]
      }
    }
  }
  return $clock_domains($name)
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# removes buffers and tie cells left driving nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      return
    }
    set input "NULL"
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# chains run up and down strips of equal flop count, flops behind a clock gate sit
# together at the top of their strip so that each chain leaves the core clock at most once
proc stitch_scan_chains {block report_file} {
  set root_clock [port_net $block clk]
  set flops [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      lassign [flop_centre $inst] x y
      lappend flops [list $inst $x $y [clock_domain $inst]]
    }
  }
  set total [llength $flops]
  set chains $::scan_chain_count
  if {$total < $chains} {
    error "only $total scan flops for $chains chains"
  }

  set flops [lsort -integer -index 1 $flops]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set report [open $report_file w]
  puts $report "chains $chains"
  puts $report "flops $total"
  puts $report "note every SDFHx1 has only QN, so each flop inverts the chain"
  puts $report "inversion counts the inverters between scan_in and the flop's captured value"
  puts $report "columns: chain position inversion flop clock"
  puts $report ""

  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set root [list]
    set gated [list]
    foreach flop $strip {
      if {[lindex $flop 3] eq [$root_clock getName]} {
        lappend root $flop
      } else {
        lappend gated $flop
      }
    }
    set half [expr {[llength $root] / 2}]
    set up [lsort -integer -index 2 [lrange $root 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $root $half end]]
    set top [lsort -index 3 [lsort -integer -index 1 $gated]]
    set order [concat $up $top $down]

    set previous [port_net $block "scan_in\[$chain\]"]
    set previous_domain [$root_clock getName]
    set crossings [list]
    set lines [list]
    set position 0
    foreach flop $order {
      lassign $flop inst x y domain
      [$inst findITerm SI] connect $previous
      if {$domain ne $previous_domain} {
        lappend crossings "$position $previous_domain $domain"
      }
      lappend lines [format "%d %d %d %s %s" $chain $position [expr {$position % 2}] [$inst getName] $domain]
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      set previous_domain $domain
      incr position
    }

    # the port keeps its net, whose tie or buffer gives way to a buffer from the last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} {
      error "port scan_out\[$chain\] is missing"
    }
    set out_net [$out getNet]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        error "scan_out\[$chain\] drives logic inside the block"
      }
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input "NULL"
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        remove_dead_drivers $input
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [flop_centre $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain length $length output_inversion [expr {$length % 2}] crossings [llength $crossings]"
    foreach crossing $crossings {
      puts $report "  crossing at $crossing"
    }
    foreach line $lines {
      puts $report $line
    }
    puts $report ""
  }
  close $report
  return $total
}

# A lockup latch goes where a chain passes from one clock branch to one whose clock arrives
# later than skew_limit. It is open while the launching clock is low, so the shift value
# waits half a cycle, and it passes no value of its own, so the chain keeps its order.
proc insert_lockup_latches {block chain_file skew_limit} {
  set latch_master [[ord::get_db] findMaster $::lockup_latch]
  set file [open $chain_file]
  set flops [dict create]
  set crossings [list]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\d+) (\d+) \d+ (\S+) \S+$} $line -> chain position name]} {
      dict set flops $chain,$position $name
    } elseif {[regexp {^chain (\d+) } $line -> chain]} {
      set current $chain
    } elseif {[regexp {^  crossing at (\d+) } $line -> position]} {
      lappend crossings [list $current $position]
    }
  }
  close $file

  set lines [list]
  set count 0
  foreach crossing $crossings {
    lassign $crossing chain position
    set launch [$block findInst [dict get $flops $chain,[expr {$position - 1}]]]
    set capture [$block findInst [dict get $flops $chain,$position]]
    set launch_arrival [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
    set capture_arrival [get_property [get_pins [$capture getName]/CLK] arrival_min_rise]
    set skew [expr {$capture_arrival - $launch_arrival}]
    set action "no latch"
    if {$skew > $skew_limit} {
      set shift_net [[$capture findITerm SI] getNet]
      set latched_net [odb::dbNet_create $block "scan_lockup_${chain}_$position"]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
      [$capture findITerm SI] disconnect
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched_net
      [$capture findITerm SI] connect $latched_net
      lassign [flop_centre $capture] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set action "latch [$latch getName]"
      incr count
    }
    lappend lines [format "chain %d position %d: capture clock %.1f ps after launch, %s" \
      $chain $position $skew $action]
  }
  return [linsert $lines 0 "lockup latches $count at $skew_limit ps of skew"]
}
