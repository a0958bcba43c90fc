# Hold and setup repair of the patched and routed database, one mode and corner a session as
# sign-off times them. Only new buffers are added; they take free sites near where the repair
# put them, and no cell of the release moves or changes size.
source flow/lib/session.tcl
set eco_dir $::env(ECO_DIR)
set step_db $eco_dir/9_repair.odb

# hold at every corner in the modes with the most paths first, then setup at the slow corner
set repairs {{func FF hold} {mbist FF hold} {shift FF hold} {func TT hold} {mbist TT hold} {shift TT hold}
  {func SS hold} {mbist SS hold} {shift SS hold} {func SS setup} {mbist SS setup} {shift SS setup}}

if {[flow_step] eq ""} {
  file copy -force $eco_dir/8_patch_routed.odb $step_db
  set file [open $eco_dir/reports/9_repair_nets.txt w]
  close $file

  # the routed patch in every mode and corner, and a repair session only where a slack falls short
  set timing_dir $eco_dir/timing_8_patch_routed
  set jobs [expr {[info exists ::env(TIMING_JOBS)] ? $::env(TIMING_JOBS) : 1}]
  catch {exec env TIMING_DB=$eco_dir/8_patch_routed.odb TIMING_SPEF=$eco_dir/8_patch_routed.spef \
    TIMING_OUT=$timing_dir TIMING_JOBS=$jobs openroad -exit -no_init -threads 1 eco/readback/report.tcl \
    > $eco_dir/logs/9_repair_timing.log 2>@1}
  set file [open $timing_dir/table.txt]
  puts [read $file]
  close $file
  set hold_margin 2.0
  foreach entry $repairs {
    lassign $entry mode corner kind
    set file [open $timing_dir/${mode}_$corner.txt]
    lassign [read $file] - - setup - hold - unclocked
    close $file
    if {$unclocked != 0} {
      error "$mode at $corner leaves $unclocked register clock pins unclocked"
    }
    if {($kind eq "hold" && $hold >= $hold_margin) || ($kind eq "setup" && $setup >= 0.0)} {
      puts [format "== no %s repair, %s at %s: setup %.1f ps, hold %.1f ps" $kind $mode $corner $setup $hold]
      continue
    }
    puts "== $kind repair, $mode at $corner"
    flush stdout
    exec env FLOW_STEP=$kind ECO_MODE=$mode ECO_CORNER=$corner \
      openroad -exit -no_init -threads $::env(THREADS) eco/readback/repair.tcl >@ stdout 2>@ stderr
  }
  exit
}

# the session of the timing report, in which every register behind the held-open gate is clocked
set kind [flow_step]
set ::env(TIMING_DB) $step_db
set ::env(TIMING_SPEF) $eco_dir/8_patch_routed.spef
set ::env(TIMING_MODE) $::env(ECO_MODE)
set ::env(TIMING_CORNER) $::env(ECO_CORNER)
set ::env(TIMING_OUT) $eco_dir/repair
source eco/readback/session.tcl
source eco/readback/place.tcl
source flow/lib/report.tcl
set block [ord::get_db_block]

# wires of new nets are estimated as in the flow, and the repair may use only the flow's cells
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}]

set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [[$inst getMaster] getName]
}
set hold_margin 2.0
set before_hold [sta::worst_slack -min]
set before_setup [sta::worst_slack -max]
puts [format "%s %s before: setup %.1f ps, hold %.1f ps" $mode $corner $before_setup $before_hold]

if {($kind eq "hold" && $before_hold >= $hold_margin) || ($kind eq "setup" && $before_setup >= 0.0)} {
  puts "nothing to repair"
  exit
}

# cells of the release keep their size, the repair only adds buffers
global_route -start_incremental
set_dont_touch [get_cells *]
if {$kind eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -max_buffer_percent 1
}
unset_dont_touch [get_cells *]

# Setup repair on the routed database stops with RSZ-0074, and a miss here comes from the loads
# that the patch put on release nets. Those loads get a buffer of their own on every net of the
# failing paths, so the release net sees one input again.
if {$kind eq "setup"} {
  set patch_cells [dict create]
  foreach line [load_lines $eco_dir/reports/8_patch_cells.txt] {
    dict set patch_cells [lindex $line 0] 1
  }
  set isolated [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {[dict exists $isolated $name]} {
        continue
      }
      set loads [list]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $patch_cells [get_full_name [get_cells -of_objects $load]]]} {
          lappend loads $load
        }
      }
      if {[llength $loads] > 0} {
        dict set isolated $name 1
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $loads \
          -buffer_name readback_isolation_[dict size $isolated] -net_name readback_isolation_net_[dict size $isolated]
      }
    }
  }
  puts "setup repair: [dict size $isolated] release nets given a buffer for the patch's loads"
}

set added [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    lappend added $inst
  } elseif {[dict get $release_cells $name] ne [[$inst getMaster] getName]} {
    error "the repair resized $name"
  }
}

# the new buffers leave the places that the repair gave them for the nearest free sites
set targets [list]
foreach inst $added {
  lappend targets [list $inst {*}[$inst getLocation]]
  $inst setPlacementStatus NONE
}
row_spans $block
foreach target $targets {
  lassign $target inst x y
  set box_width [[$inst getMaster] getWidth]
  set box_height [[$inst getMaster] getHeight]
  place_near $inst [expr {$x + $box_width / 2}] [expr {$y + $box_height / 2}]
}
lassign [refill_under $block $added] fillers_removed fillers_added
global_connect

set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
set file [open $eco_dir/reports/9_repair_nets.txt a]
foreach name [dict keys $nets] {
  puts $file $name
}
close $file
puts [format "%s %s %s repair: %d buffers, setup %.1f ps, hold %.1f ps after" $mode $corner $kind \
  [llength $added] [sta::worst_slack -max] [sta::worst_slack -min]]
check_placement -verbose
write_db $step_db
