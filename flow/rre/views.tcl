set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set view_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set step $::env(VIEW_STEP)
set view_db $build_dir/7_eco.odb
if {[info exists ::env(VIEW_DB)]} {
  set view_db $::env(VIEW_DB)
}
set ::clock_tree_built 1

proc read_corner_libraries {corner {scene ""}} {
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavour {L R SL} {
    foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
      read_liberty {*}$where $::lib_dir/asap7sc7p5t_[string map [list @ ${flavour}VT_${corner}_nldm] $group].lib
    }
  }

  # the macros have a typical view only, the same at every corner
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
    read_liberty {*}$where $::lib_dir/$macro.lib
  }
}

# Rectangles that cover a box except the keep-outs, from a sweep across the axis that gives fewer.
# A slab between two neighbouring keep-out edges is open where no keep-out spans it, and a piece
# grows into the next slab while its span stays the same.
proc open_rectangles {box keepouts} {
  set best ""
  foreach axis {0 1} {
    set across [expr {1 - $axis}]
    set low [lindex $box $axis]
    set high [lindex $box [expr {$axis + 2}]]
    set edges [list $low $high]
    foreach keepout $keepouts {
      foreach edge [list [lindex $keepout $axis] [lindex $keepout [expr {$axis + 2}]]] {
        if {$edge > $low && $edge < $high} {
          lappend edges $edge
        }
      }
    }
    set edges [lsort -integer -unique $edges]
    set pieces [list]
    set growing [dict create]
    foreach start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
      set blocked [list]
      foreach keepout $keepouts {
        if {[lindex $keepout $axis] <= $start && [lindex $keepout [expr {$axis + 2}]] >= $end} {
          lappend blocked [list [lindex $keepout $across] [lindex $keepout [expr {$across + 2}]]]
        }
      }
      set spans [list]
      set position [lindex $box $across]
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $position} {
          lappend spans [list $position $from]
        }
        set position [expr {max($position, $to)}]
      }
      if {$position < [lindex $box [expr {$across + 2}]]} {
        lappend spans [list $position [lindex $box [expr {$across + 2}]]]
      }
      set next [dict create]
      foreach span $spans {
        dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $start}]
      }
      dict for {span first} $growing {
        if {![dict exists $next $span]} {
          lappend pieces [list $first $start {*}$span]
        }
      }
      set growing $next
    }
    dict for {span first} $growing {
      lappend pieces [list $first $high {*}$span]
    }
    if {$axis == 1} {
      set pieces [lmap piece $pieces {lassign $piece a b c d; list $c $a $d $b}]
    } else {
      set pieces [lmap piece $pieces {lassign $piece a b c d; list $a $c $b $d}]
    }
    if {$best eq "" || [llength $pieces] < [llength $best]} {
      set best $pieces
    }
  }
  return $best
}

switch $step {
  abstract {
    source flow/lib/finish.tcl
    read_db $view_db
    write_abstract_lef -bloat_occupied_layers $view_dir/rre.lef

    # The writer covers each layer that holds shapes with one rectangle, the supply straps and the
    # edge pins included. On every pin layer that rectangle is cut back from each pin shape by the
    # spacing that the layer's table gives a wide shape over the pin's run length, so a chip router
    # can reach every pin without a spacing fault against the obstruction.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set widest [expr {max([[$block getDieArea] dx], [[$block getDieArea] dy])}]
    set keepouts [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set run [expr {max([$box getDX], [$box getDY])}]
          set clearance [$layer findV55Spacing $widest $run]
          dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }

    set lef_file [open $view_dir/rre.lef]
    set lef [read $lef_file]
    close $lef_file
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> section]} {
      error "no obstruction section in $view_dir/rre.lef"
    }
    set obstruction ""
    set cut 0
    foreach {-> name rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)} \
        [string range $lef {*}$section]\n] {
      if {![dict exists $keepouts $name]} {
        append obstruction "    LAYER $name ;\n[string trimright $rects \n]\n"
        continue
      }
      set corners [regexp -all -inline {[-\d.]+} $rects]
      if {[llength $corners] != 4} {
        error "layer $name is obstructed by [expr {[llength $corners] / 4}] rectangles, one was expected"
      }
      set cover [lmap value $corners {expr {round($value * $dbu)}}]
      set pieces [open_rectangles $cover [dict get $keepouts $name]]
      append obstruction "    LAYER $name ;\n"
      foreach piece $pieces {
        append obstruction "     RECT [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}] { }] ;\n"
      }
      puts "obstruction $name: [llength $pieces] rectangles clear of [llength [dict get $keepouts $name]] pin shapes"
      incr cut
    }
    if {$cut != [dict size $keepouts]} {
      error "pins on [dict keys $keepouts], obstructions cut back on $cut layers"
    }
    set lef_file [open $view_dir/rre.lef w]
    puts -nonewline $lef_file "[string range $lef 0 [expr {[lindex $section 0] - 1}]]$obstruction[string range $lef [expr {[lindex $section 1] + 2}] end]"
    close $lef_file

    write_verilog -remove_cells [physical_only_masters] $view_dir/rre.v
  }

  model {
    set corner $::env(VIEW_CORNER)
    read_db $view_db
    read_corner_libraries $corner

    # The technology LEF gives the vias no resistance, so extraction takes the kit's values from
    # setRC.tcl (in kilohms) on the cut layers.
    set rc_file [open $platform_dir/setRC.tcl]
    foreach line [split [read $rc_file] "\n"] {
      if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      }
    }
    close $rc_file

    # one set of extraction rules serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/rre_$corner.spef
    read_spef $view_dir/rre_$corner.spef

    # The model would count the driving cell of the clock port into every arc, so clk is read
    # without it. The other inputs keep theirs, so the figures include the drive that the
    # constraints assume. The port budgets and the uncertainty are set aside, and each port is
    # timed against its clock edge alone.
    set port_clock [dict create]
    proc record_port_clock {args} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      foreach port [lindex $args end] {
        dict set ::port_clock [get_full_name $port] $clock
      }
    }
    set held {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty}
    foreach command $held {
      rename $command kept_$command
    }
    proc set_driving_cell {args} {
      set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] eq "clk"} continue
        set port
      }]
      kept_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    proc set_clock_uncertainty {args} {}
    proc set_input_delay {args} {
      record_port_clock {*}$args
    }
    proc set_output_delay {args} {
      record_port_clock {*}$args
    }
    read_sdc flow/sdc/rre_func.sdc
    foreach command $held {
      rename $command {}
      rename kept_$command $command
    }
    dict for {port clock} $port_clock {
      set object [get_ports $port]
      if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
      } else {
        set_output_delay 0 -clock $clock $object
      }
    }

    # Port figures of the flat layout, which set the model's numbers. With no budget and no
    # uncertainty, a port's slack is its clock's period less its delay, or for hold the delay.
    # Paths between two ports are left to the port to port figures.
    proc worst_slack {arguments keep} {
      set worst ""
      foreach path [find_timing_paths {*}$arguments -group_path_count 50 -endpoint_path_count 4] {
        if {[llength [get_ports -quiet [get_full_name [get_property $path $keep]]]] > 0} {
          continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      return $worst
    }

    # OpenSTA launches a port of a generated clock at the clock's late arrival at the gate and
    # credits the common path back to the early arrival at capture, so those two arrivals move
    # each figure back to the clock pin.
    proc gate_arrival {clock} {
      set clock [get_clocks $clock]
      if {![get_property $clock is_generated]} {
        return {0 0}
      }
      set pin [lindex [get_property $clock sources] 0]
      return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }

    set figures [open $view_dir/rre_${corner}_ports.txt w]
    puts $figures "# port direction clock figure ps: setup and hold of inputs at the clock pin, longest and shortest clock to output and port to port delays"
    dict for {port clock} [lsort -stride 2 -dictionary $port_clock] {
      set object [get_ports $port]
      set period [get_property [get_clocks $clock] period]
      set direction [get_property $object direction]
      lassign [gate_arrival $clock] early_gate late_gate
      if {$direction eq "input"} {
        set setup [worst_slack [list -from $object -path_delay max] endpoint]
        set hold [worst_slack [list -from $object -path_delay min] endpoint]
        if {$setup ne "" && $hold ne ""} {
          puts $figures [format "%s input %s setup %.3f" $port $clock [expr {$period - $setup - $early_gate}]]
          puts $figures [format "%s input %s hold %.3f" $port $clock [expr {$late_gate - $hold}]]
        }
        continue
      }
      set late [worst_slack [list -to $object -path_delay max] startpoint]
      set early [worst_slack [list -to $object -path_delay min] startpoint]
      if {$late ne "" && $early ne ""} {
        puts $figures [format "%s output %s clock_to_output_max %.3f" $port $clock [expr {$period - $late + $late_gate}]]
        puts $figures [format "%s output %s clock_to_output_min %.3f" $port $clock [expr {$early + $early_gate}]]
      }

      # the longest and the shortest path from each input that reaches the output
      foreach {delay prefix} {max from_ min min_from_} {
        foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $object -path_delay $delay \
            -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
          set start [get_full_name [get_property $path startpoint]]
          if {[llength [get_ports -quiet $start]] > 0 && ![info exists through($delay,$start,$port)]} {
            set through($delay,$start,$port) 1
            set slack [get_property $path slack]
            puts $figures [format "%s output %s %s%s %.3f" $port $clock $prefix $start \
              [expr {$delay eq "max" ? $period - $slack : $slack}]]
          }
        }
      }
    }
    close $figures

    # The model has one clock pin and leaves out every arc of a clock made inside the block, so
    # axi_clk goes and clk reaches the AXI4-Lite registers through the gate.
    delete_generated_clock [get_clocks axi_clk]
    write_timing_model -library_name rre_$corner -cell_name rre $view_dir/rre_${corner}_raw.lib
  }

  sdc {
    set mode $::env(VIEW_MODE)
    read_db $view_db

    # every corner at once, so that each budget counts from a register near the mean at all three
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      read_corner_libraries $corner $corner
    }
    read_spef $view_dir/rre_SS.spef
    read_sdc flow/sdc/rre_$mode.sdc
    write_sdc -no_timestamp $view_dir/rre_$mode.sdc
  }

  default {
    error "unknown view step $step"
  }
}
