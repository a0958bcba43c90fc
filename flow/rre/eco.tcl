# The ECO session loads the fast corner alone. With both corners loaded, the gated axi_clk
# branch takes the slow corner's latency at the fast one too, and hold repair then chases misses
# of over 100 ps that sign-off, one corner at a time, does not see.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set flavours {L R SL}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
define_corners FF
foreach flavour $flavours {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
    read_liberty -corner FF $lib_dir/asap7sc7p5t_[string map [list @ ${flavour}VT_FF_nldm] $group].lib
  }
}
foreach macro $macro_masters {
  read_liberty -corner FF $lib_dir/$macro.lib
}

source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl
source flow/lib/eco.tcl

# the routed database with the setup step's threshold swaps, whose wires are those of 6_final
read_db $build_dir/7_eco_setup.odb
set ::clock_tree_built 1

# the constraints as in the flow
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro $macro_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
read_sdc $::env(SDC_FILE)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

# Timing of the routed layout comes from the final stage's extraction. An extraction here would
# reorder every wire of the database and drop the router's patches, and the ECO route then
# finds over a million markers in the wires that it should keep.
read_spef -corner FF $build_dir/6_final.spef
set before [format "before, FF alone: hold %.1f ps, tns %.1f ps" \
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

# Hold only, at FF. Setup repair on the routed database stops with RSZ-0074, because
# it rebuilds nets from global routes that no longer reach every pin after detailed routing.
set hold_margin 10.0
set guarded [list]
foreach name [lsort -unique [load_lines $report_dir/7_eco_setup_nets.txt]] {
  set net [get_nets -quiet $name]
  if {$name ne "" && [llength $net] == 1} {
    lappend guarded $net
  }
}
set_dont_touch $guarded
puts "[llength $guarded] nets near a setup miss at SS left alone by the hold repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
unset_dont_touch $guarded

# A hold miss left on a guarded net gets delay buffers in front of its own pin, so that the net's
# other loads keep their timing. The rst_n port buffer drives both core_rst_n, which needs hold
# delay, and the three output valids, whose setup is tight; a repair_timing -hold with that net
# free buffered the valids too (-27.6 ps setup at SS).
set guarded_names [dict create]
foreach net $guarded {
  dict set guarded_names [get_full_name $net] 1
}
set um [$block getDbUnitsPerMicron]
set delay_count 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_pins -quiet [get_full_name [$path_end pin]]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || ![dict exists $guarded_names [get_full_name $net]]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set location [list [expr {double([lindex [$inst getLocation] 0]) / $um}] [expr {double([lindex [$inst getLocation] 1]) / $um}]]
  set slack [$path_end slack]
  while {$slack < $hold_margin * 1e-12 && $delay_count < 8} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location $location -buffer_name eco_hold_delay_$delay_count -net_name eco_hold_delay_${delay_count}_net
    incr delay_count
    set slack [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
  }
  puts [format "hold miss at %s on guarded net %s: %d delay buffers, slack %.1f ps" \
    [get_full_name $pin] [get_full_name $net] $delay_count [expr {$slack * 1e12}]]
}

# only new and resized cells move in legalisation, those sized up by the setup step too
set sized_names [dict create]
foreach name [load_lines $report_dir/7_eco_setup_sized.txt] {
  if {$name ne ""} {
    dict set sized_names $name 1
  }
}
set changed [dict create]
dict for {name state} [cell_states $block] {
  if {![dict exists $states $name] || [dict get $states $name] ne $state || [dict exists $sized_names $name]} {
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
  if {![dict exists $states $name] || [dict get $states $name] ne $state || [dict exists $sized_names $name]} {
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
foreach line [load_lines $report_dir/7_eco_setup.txt] {
  if {[string match "eco setup*" $line]} {
    puts $file $line
  }
}
puts $file $before
puts $file $changes
close $file
set file [open $report_dir/7_eco_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
write_db $build_dir/7_eco_patch.odb
