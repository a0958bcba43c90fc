source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl
source flow/lib/eco.tcl

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
clock_wire_settings
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

# timing of the routed layout, from its extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco_start.spef
}
set before [format "before: setup SS %.1f ps, tns %.1f ps, hold FF %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
  [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
puts $before

# cells as they stand, to find what the repair adds, resizes or moves
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

remove_fillers
set states [cell_states $block]
global_route -start_incremental

# a buffer at every port that meets logic, then the trees behind the held test inputs
set port_buffers [buffer_port_logic $block BUFx2_ASAP7_75t_R]
puts "$port_buffers port buffers added"
repair_held_nets {test_mode bist_mode}

# Hold only at both corners. Setup repair on the routed database stops with RSZ-0074, because
# it rebuilds nets from global routes that no longer reach every pin after detailed routing.
set hold_margin 10.0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# only new and resized cells move in legalisation
set changed [dict create]
dict for {name state} [cell_states $block] {
  if {![dict exists $states $name] || [dict get $states $name] ne $state} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
step_done repair

# the wires of every net on a changed cell are routed again
set touched [dict create]
dict for {name state} [cell_states $block] {
  if {![dict exists $states $name] || [dict get $states $name] ne $state} {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
set changes [format "eco: %d cells new, resized or moved, %d nets rerouted" [dict size $changed] [dict size $touched]]
puts $changes

# the router runs in a session of its own, which can be repeated
set file [open $report_dir/7_eco_patch.txt w]
puts $file $before
puts $file $changes
close $file
set file [open $report_dir/7_eco_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
write_db $build_dir/7_eco_patch.odb
