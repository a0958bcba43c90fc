# The chain report after registers are stitched in, each after a register of a chain. Positions,
# inversions, lengths and clock crossings follow the new order; every SDFHx1 inverts.
proc write_chain_report {old_file new_file inserts root_clock} {
  set file [open $old_file]
  set lines [split [read $file] \n]
  close $file
  set header [list]
  set order [dict create]
  set domain_of [dict create]
  foreach line $lines {
    if {[regexp {^(\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> chain position inversion name domain]} {
      dict lappend order $chain $name
      dict set domain_of $name $domain
    } elseif {[dict size $order] == 0 && ![string match "chain *" $line]} {
      lappend header $line
    }
  }
  foreach insert $inserts {
    lassign $insert name chain after
    set names [dict get $order $chain]
    set index [lsearch -exact $names $after]
    if {$index < 0} {
      error "$after is not on chain $chain"
    }
    dict set order $chain [linsert $names [expr {$index + 1}] $name]
    dict set domain_of $name $root_clock
  }
  set total 0
  dict for {chain names} $order {
    incr total [llength $names]
  }

  set file [open $new_file w]
  foreach line $header {
    if {[string match "flops *" $line]} {
      set line "flops $total"
    }
    puts $file $line
  }
  foreach chain [lsort -integer [dict keys $order]] {
    set names [dict get $order $chain]
    set crossings [list]
    set previous $root_clock
    set position 0
    foreach name $names {
      set domain [dict get $domain_of $name]
      if {$domain ne $previous} {
        lappend crossings "$position $previous $domain"
      }
      set previous $domain
      incr position
    }
    set length [llength $names]
    puts $file "chain $chain length $length output_inversion [expr {$length % 2}] crossings [llength $crossings]"
    foreach crossing $crossings {
      puts $file "  crossing at $crossing"
    }
    set position 0
    foreach name $names {
      puts $file [format "%d %d %d %s %s" $chain $position [expr {$position % 2}] $name [dict get $domain_of $name]]
      incr position
    }
    puts $file ""
  }
  close $file
  return $total
}
