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

switch $step {
  abstract {
    source flow/lib/finish.tcl
    read_db $view_db
    write_abstract_lef -bloat_occupied_layers $view_dir/rre.lef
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
    puts $figures "# port direction clock figure ps: setup and hold of inputs at the clock pin, clock to output and port to port delays"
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
      foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $object -path_delay max \
          -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        if {[llength [get_ports -quiet $start]] > 0 && ![info exists through($start,$port)]} {
          set through($start,$port) 1
          puts $figures [format "%s output %s from_%s %.3f" $port $clock $start \
            [expr {$period - [get_property $path slack]}]]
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
