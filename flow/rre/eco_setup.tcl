source flow/lib/session.tcl

# Setup at SS on the routed database, by threshold voltage alone. Setup repair by buffering stops
# with RSZ-0074 there, because it rebuilds nets from global routes that no longer reach every pin.
# A cell on a failing path is swapped for its SLVT twin, whose pins and outline are those of the
# LVT cell, so no wire moves. Each mode in a session of its own, at SS alone.
if {[flow_step] eq ""} {
  file copy -force $::env(BUILD_DIR)/6_final.odb $::env(BUILD_DIR)/7_eco_setup.odb
  file delete -force $::env(REPORT_DIR)/7_eco_setup.txt $::env(REPORT_DIR)/7_eco_setup_nets.txt \
    $::env(REPORT_DIR)/7_eco_setup_sized.txt
  run_steps flow/rre/eco_setup.tcl {{func SS flow/sdc/rre_func.sdc} {mbist SS flow/sdc/rre_mbist.sdc}}
  exit
}

source flow/rre/setup.tcl
source flow/lib/report.tcl

read_db $build_dir/7_eco_setup.odb
set ::clock_tree_built 1
read_spef -corner SS $build_dir/6_final.spef
read_constraints
set block [ord::get_db_block]

# paths within the target are mended too, so that the hold buffers of the next step have room
set target 5.0
set rounds 8
set before [sta::worst_slack -max]

proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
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

# Cells of the worst path, one at a time, take the cell of their family that gives the best worst
# slack, where that is a tenth of a ps better and adds no slew or capacitance miss. The outline
# changes, so the hold session legalises and reroutes them. Returns the cells with their old masters.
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

set swapped [dict create]
for {set round 1} {$round <= $rounds && [sta::worst_slack -max] < $target} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]

      # a port's pin has no cell, though get_cells gives the cells on its net
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $swapped $name] || [string match clk* $name]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]} {
        continue
      }
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      replace_cell $name $twin
      dict set swapped $name $master
      incr count
    }
  }
  puts [format "round %d: %d cells to SLVT, setup %.1f ps" $round $count [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}

# A miss that the swaps leave gets stronger cells on its path. The global-route repair of one
# run left the rst_n port buffer a BUFx2 in front of the three output valids, whose path from the
# pin has 151 ps. Their outlines grow, so the hold session legalises and reroutes them.
set sized [size_up_worst_paths $target 4 SL]

set mode [string range [file rootname [file tail $::env(SDC_FILE)]] 4 end]
set line [format "eco setup %s SS: %.1f ps before, %.1f ps after, %d cells to SLVT, %d sized up" $mode \
  $before [sta::worst_slack -max] [dict size $swapped] [dict size $sized]]
puts $line
set file [open $report_dir/7_eco_setup.txt a]
puts $file $line
dict for {name master} $swapped {
  puts $file "  $name $master"
}
dict for {name master} $sized {
  puts $file "  $name $master, sized up to [get_property [get_cells $name] ref_name]"
}
close $file
set file [open $report_dir/7_eco_setup_sized.txt a]
foreach name [dict keys $sized] {
  puts $file $name
}
close $file
# Nets on paths with less setup slack at SS than a hold buffer's delay there, which the hold
# session at FF cannot see. A hold buffer on the axil_rst_n feed-through, 110 ps at SS, once
# turned +9.7 ps into -105.1 ps. The hold session leaves these nets alone.
set guard 120.0
set guarded [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 4 \
    -slack_max $guard] {
  if {$path_end eq "NULL"} {
    continue
  }
  foreach point [get_property $path_end points] {
    if {$point eq "NULL"} {
      continue
    }
    set pin [get_property $point pin]
    if {$pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && $net ne "NULL"} {
      dict set guarded [get_full_name $net] 1
    }
  }
}
set file [open $report_dir/7_eco_setup_nets.txt a]
puts $file [join [dict keys $guarded] \n]
close $file
puts [format "%d nets on paths within %.0f ps of setup at SS" [dict size $guarded] $guard]
write_db $build_dir/7_eco_setup.odb
