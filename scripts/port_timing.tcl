set db_file $::env(VIEW_DB)
set lib_dir $::env(LIB_DIR)
set corner $::env(PORT_CORNER)
set spef_file $::env(PORT_SPEF)
set sdc_file $::env(PORT_SDC)
set out_file $::env(PORT_TIMING)

foreach file [list $db_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL port_timing: no file at $file"
    exit 1
  }
}
read_db $db_file
foreach flavour {L R SL} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${flavour}VT_${corner}_nldm] $group].lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# the extraction names hierarchy with its own divider, given in the header
set spef [open $spef_file]
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc_file

set out [open $out_file w]
puts $out "# kind name clock late_ps early_ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  puts $out [format "reference %s %s %.3f %.3f" $label $clock \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# the clock as it reaches the first buffer, with the port's driving cell and wire
set root [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
puts $out [format "clock_port %s clk %.3f %.3f" [get_full_name $root] \
  [get_property $root arrival_max_rise] [get_property $root arrival_min_rise]]

# worst setup and hold slack of every port that has a timed path
puts $out "# port direction setup_ps hold_ps setup_other_end hold_other_end"
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures [list]
  foreach delay {max min} {
    # one path a group comes back, so the worst is taken over the groups
    set worst ""
    foreach path [find_timing_paths $side $object -path_delay $delay] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend figures - -
      continue
    }
    set other [expr {$direction eq "input" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
    lappend figures [format %.3f [get_property $worst slack]] [get_full_name $other]
  }
  lassign $figures setup setup_other hold hold_other
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
  puts $out "port $port $direction $setup $hold $setup_other $hold_other"

  # An output that an input also reaches through logic is timed from the clock alone as well, since
  # the worst path of such a port can start at the input and hide the clock-to-output arc.
  if {$direction eq "output"} {
    set through_input 0
    set launched [list]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -to $object -path_delay $delay -group_path_count 50 -endpoint_path_count 50] {
        if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
          set through_input 1
          continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      lappend launched [expr {$worst eq "" ? "-" : [format %.3f [get_property $worst slack]]}]
    }
    if {$through_input} {
      puts $out "launched $port [lindex $launched 0] [lindex $launched 1]"
    }
  }
}
close $out
puts "PASS port_timing: $timed ports timed at $corner in $out_file"
