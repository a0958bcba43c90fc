# masters with no function, left out of the netlists
proc physical_only_masters {} {
  set names [list]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Filler in every row, the taps stay. Decap cells are left out because, placed after routing,
# their M1 can break spacing to the wires.
proc fill_rows {} {
  set masters [list]
  foreach flavour $::flavours {
    lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $masters
  check_placement -verbose
}

# Each port that still meets logic gets a buffer beside its pin. Earlier, most ports would get
# one that the later repairs make needless.
proc buffer_bare_ports {block buffer} {
  set um [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[master_kind $master] ni {buffer inverter scan_flop tie} && ![string match HB* [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      lassign [$bterm getFirstPinLocation] found x y
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
        -buffer_name port_buffer_$count
      incr count
    }
  }
  return $count
}
