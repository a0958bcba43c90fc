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

# stronger cells of one function and flavour, by the kit's names (BUFx2 to BUFx12f and so on)
proc drive_family {master_name flavour} {
  if {![regexp {^(.+?)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> function]} {
    return [list]
  }
  set names [list]
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp {^(.+?)x([0-9]+f?)_ASAP7_75t_} $name -> other] && $other eq $function
        && $name ne $master_name} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Cells of the worst path, one at a time, take the strongest of their family that raises the worst
# slack by at least a tenth of a ps without a new slew or capacitance miss. The outline changes,
# so the caller must legalise and reroute them. Returns the cells sized, with their old masters.
proc size_up_worst_paths {target rounds flavour} {
  set sized [dict create]
  for {set round 1} {$round <= $rounds && [sta::worst_slack -max] < $target} {incr round} {
    set count 0
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1] 0]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $sized $name] || [string match clk* $name]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]} {
        continue
      }
      set best $master
      set best_slack [sta::worst_slack -max]
      set misses [electrical_misses]
      foreach candidate [drive_family $master $flavour] {
        replace_cell $name $candidate
        set slack [sta::worst_slack -max]
        if {$slack > $best_slack + 0.1 && [electrical_misses] <= $misses} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        dict set sized $name $master
        incr count
        puts [format "round %d: %s from %s to %s, setup %.1f ps" $round $name $master $best $best_slack]
      }
    }
    if {$count == 0} {
      break
    }
  }
  return $sized
}
