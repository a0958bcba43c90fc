# The platform estimates clock wires at 51 ohm/um, the tree is routed on M5 and above at about 19.
proc clock_wire_settings {} {
  set_wire_rc -clock -layer M5

  # the delay cells serve hold repair in the macro channels
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# macro clock pins on the root clock net, taken off before the tree is built
proc detach_macro_clocks {block} {
  set clock_net [port_net $block clk]
  set pins [list]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

# flops behind a clock gate, by name, so that a macro never lands on a gated branch
proc gated_flops {block} {
  set root_net [port_net $block clk]
  set names [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_kind $master] ne "clock_gate"} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  return $names
}

# Each macro gets a buffer of its own beside the leaf buffer of the nearest flop of the root
# clock, which is one of the collar registers in its channel. Its clock pins on that leaf net
# would load the leaf buffer several times over and clock its flops late.
proc hang_macro_clocks {block pins gated buffer} {
  set um [$block getDbUnitsPerMicron]
  set flops [list]
  foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "scan_flop" || [dict exists $gated [$inst getName]]} {
      continue
    }
    lassign [flop_centre $inst] x y
    lappend flops [list $x $y [[$inst findITerm CLK] getNet]]
  }
  set macros [dict create]
  foreach iterm $pins {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set buffer_master [[ord::get_db] findMaster $buffer]
  set lines [list]
  dict for {name macro_pins} $macros {
    set iterm [lindex $macro_pins 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_distance -1
    set leaf_net NULL
    foreach flop $flops {
      lassign $flop x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set leaf_net $net
      }
    }
    set parent_net NULL
    foreach driver [$leaf_net getITerms] {
      if {[$driver isOutputSignal]} {
        set parent_net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$parent_net eq "NULL"} {
      error "the leaf net [$leaf_net getName] of $name has no buffer"
    }
    set macro_net [odb::dbNet_create $block "${name}_clock"]
    $macro_net setSigType CLOCK
    set macro_buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    [$macro_buffer findITerm A] connect $parent_net
    [$macro_buffer findITerm Y] connect $macro_net
    foreach macro_pin $macro_pins {
      $macro_pin connect $macro_net
    }
    $macro_buffer setLocation $pin_x $pin_y
    $macro_buffer setPlacementStatus PLACED
    lappend lines [format "%s on %s beside %s, %.1f um from its flop" $name \
      [$parent_net getName] [$leaf_net getName] [expr {double($best_distance) / $um}]]
  }
  return $lines
}

# register clock pins of a clock, without the macros and the registers of the clocks generated
# from it
proc clock_sink_pins {name} {
  set own [dict create]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set own [get_full_name $pin] $pin
    }
  }
  foreach clock [all_clocks] {
    set other [get_name $clock]
    if {$other eq $name} {
      continue
    }
    set other_pins [all_registers -clock $other -clock_pins]
    if {[llength $other_pins] < [dict size $own]} {
      foreach pin $other_pins {
        dict unset own [get_full_name $pin]
      }
    }
  }
  return [dict values $own]
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

# The tree builder leaves the gated branch unbalanced, since it finds no path from the root
# clock to registers on the generated clock. Buffers ahead of the gate's clock pin delay the
# branch until its mean late arrival is within half a buffer of the root clock's.
proc balance_gated_branch {gate root_clock gated_clock buffer} {
  set root_pins [clock_sink_pins $root_clock]
  set gated_pins [clock_sink_pins $gated_clock]
  set gate_inst [[ord::get_db_block] findInst $gate]
  lassign [flop_centre $gate_inst] x y
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $um}] [expr {double($y) / $um}]]
  set lines [list]
  set previous_gap ""
  for {set count 0} {$count < 16} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $root_pins arrival_max_rise] - [mean_arrival $gated_pins arrival_max_rise]}]
    lappend lines [format "%s behind %d delay buffers: %.1f ps earlier than %s" $gated_clock $count $gap $root_clock]
    if {$gap <= 0.0} {
      break
    }
    if {$previous_gap ne "" && $gap < ($previous_gap - $gap) / 2} {
      break
    }
    set previous_gap $gap
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $gate/CLK] -location $location \
      -buffer_name ${gated_clock}_delay_$count -net_name ${gated_clock}_delay_net_$count
  }
  return $lines
}

# Arrivals at the register and macro clock pins of each clock, late at SS and early at FF, the
# two sides that setup and hold see, for the corners that are loaded. A pin's property gives the
# worst over the loaded corners.
proc clock_arrival_report {block} {
  set macro_pins [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  set lines [list]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [clock_sink_pins $name]
    if {[llength $pins] == 0} {
      continue
    }
    foreach property {arrival_max_rise arrival_min_rise} corner {SS FF} side {late early} {
      if {$corner ni $::corners} {
        continue
      }
      set arrivals [list]
      foreach pin $pins {
        lappend arrivals [get_property $pin $property]
      }
      set arrivals [lsort -real $arrivals]
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      set mean [expr {$sum / [llength $arrivals]}]
      set line [format "clock %s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
        $name $corner $side [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

      # macros hang on the root clock
      if {$name eq "clk" && [llength $macro_pins] > 0} {
        set macro_arrivals [list]
        foreach pin $macro_pins {
          lappend macro_arrivals [get_property $pin $property]
        }
        set macro_arrivals [lsort -real $macro_arrivals]
        append line [format ", %d macro pins %.1f to %.1f ps" [llength $macro_arrivals] \
          [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
      }
      lappend lines $line
    }
  }
  return $lines
}

# hold buffers in all, and those within reach of each macro's pin edge
proc hold_buffer_report {block prefix reach} {
  set um [$block getDbUnitsPerMicron]
  set buffers [list]
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend buffers [flop_centre $inst]
    }
  }
  set lines [list [format "hold buffers %d" [llength $buffers]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach * $um}]
    set x1 [expr {[$box xMax] + $reach * $um}]
    set count 0
    foreach buffer $buffers {
      lassign $buffer x y
      if {$x >= $x0 && $x <= $x1 && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr count
      }
    }
    lappend lines [format "  %-28s %5d within %.0f um" [$inst getName] $count $reach]
  }
  return $lines
}

# A macro's own buffer hangs beside a leaf buffer, but its clock pin loads it more than a flop
# would, so some macros arrive a buffer late. Such a buffer moves one level up the tree, and
# moves back where that leaves the macro further from the registers' mean late arrival. All
# late macros move at once, since each timing update takes most of a minute.
proc macro_clock_arrival {macro_name} {
  set clock_pins [list]
  foreach pin [get_pins -of_objects [get_cells $macro_name]] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  return [mean_arrival $clock_pins arrival_max_rise]
}

proc advance_late_macro_clocks {block root_clock tolerance} {
  set register_mean [mean_arrival [clock_sink_pins $root_clock] arrival_max_rise]
  set lines [list [format "registers of %s: mean late arrival %.1f ps" $root_clock $register_mean]]
  set moved [list]
  foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match *_clock_buffer $name]} {
      continue
    }
    set macro_name [string range $name 0 end-[string length _clock_buffer]]
    set before [macro_clock_arrival $macro_name]
    if {$before - $register_mean <= $tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set parent_net [$input getNet]
    set grandparent_net NULL
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set grandparent_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$grandparent_net eq "NULL"} {
      continue
    }
    $input disconnect
    $input connect $grandparent_net
    lappend moved [list $macro_name $input $parent_net $grandparent_net $before]
  }
  if {[llength $moved] == 0} {
    return $lines
  }
  estimate_parasitics -placement
  set reverted 0
  foreach move $moved {
    lassign $move macro_name input parent_net grandparent_net before
    set after [macro_clock_arrival $macro_name]
    if {abs($after - $register_mean) >= abs($before - $register_mean)} {
      $input disconnect
      $input connect $parent_net
      incr reverted
      lappend lines [format "%s stays on %s: %.1f ps, one level up %.1f ps" $macro_name \
        [$parent_net getName] $before $after]
    } else {
      lappend lines [format "%s moves to %s: %.1f ps, was %.1f ps" $macro_name \
        [$grandparent_net getName] $after $before]
    }
  }
  if {$reverted > 0} {
    estimate_parasitics -placement
  }
  return $lines
}
