# a buffer or inverter of the kit, by its Liberty function
proc buffer_like {master_name} {
  global buffer_like_masters
  if {![info exists buffer_like_masters($master_name)]} {
    set like 0
    foreach cell [get_lib_cells -quiet */$master_name] {
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set like 1
      }
    }
    set buffer_like_masters($master_name) $like
  }
  return $buffer_like_masters($master_name)
}

# Ports whose net meets anything but a buffer or inverter, inputs by their loads and outputs by
# their driver. A scan flop counts as logic here, as at sign-off.
proc bare_port_list {block} {
  set ports [list]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    set bare [expr {[llength [$net getBTerms]] > 1}]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        set bare 0
        break
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![buffer_like $master]} {
        set bare 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![buffer_like $master]} {
        set bare 1
      }
    }
    if {$bare} {
      lappend ports $bterm
    }
  }
  return $ports
}

# one buffer at the pin of each bare port
proc buffer_bare_ports {block buffer_cell prefix} {
  set count 0
  set um [$block getDbUnitsPerMicron]
  foreach bterm [bare_port_list $block] {
    set name [$bterm getName]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set box [$bterm getBBox]
    set location [list [expr {double([$box xCenter]) / $um}] [expr {double([$box yCenter]) / $um}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] -location $location \
        -buffer_name ${prefix}_$label -net_name ${prefix}_${label}_net
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] -load_pins [get_ports $name] \
        -location $location -buffer_name ${prefix}_$label -net_name ${prefix}_${label}_net
    }
    incr count
  }
  return $count
}

proc buffer_port_logic {block buffer_cell} {
  return [buffer_bare_ports $block $buffer_cell eco_port]
}

# The flow holds test_mode and bist_mode by case analysis, so repair_design never buffered their
# trees. The hold is lifted for one repair and set again, as in the flow constraints.
proc repair_held_nets {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design
  set_case_analysis 0 [get_ports $ports]
}
