source flow/lib/session.tcl

# the route with both corners loaded, the timing repairs one corner a session as in the tree stage
if {[flow_step] eq ""} {
  run_steps flow/rre/global_route.tcl {{route {SS FF}} {hold FF} {repair SS} {report FF}}
  exit
}

source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl
source flow/lib/eco.tcl

set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

# total overflow from the router's congestion table
proc route_overflow {log} {
  set overflow unknown
  foreach {match value} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
    set overflow $value
  }
  return $overflow
}

# The incremental routes print no congestion table, so the overflow after them is summed from the
# router's gcell map, which each route writes back to the database.
proc grid_overflow {block} {
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set overflow 0
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return [format %.0f $overflow]
}

set ::clock_tree_built 1
set corner [lindex $corners 0]
read_db $build_dir/[dict get {route 4_cts hold 5_1_grt_design repair 5_1_grt_hold report 5_1_grt} [flow_step]].odb
read_constraints
clock_wire_settings
set block [ord::get_db_block]

if {[flow_step] eq "route"} {
  # The grid's M5 and M6 straps and the macro pins on M4 take their own share of tracks, so the
  # platform's flat adjustment of 0.25 is kept on every signal layer.
  set layer_adjustment 0.25
  set_global_routing_layer_adjustment M2-M7 $layer_adjustment

  utl::teeStringBegin
  pin_access
  global_route -verbose -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt_congestion.rpt
  set route_log [utl::teeStringEnd]
  set file [open $report_dir/5_1_grt_route.txt w]
  puts $file $route_log
  close $file
  step_done global_route

  # slew, capacitance and fanout on the routed estimate, then legal rows and a reroute of what moved
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt
  step_done repair_design

  save_lines $report_dir/5_1_grt_route_lines.txt \
    [list "global route overflow [route_overflow $route_log] at adjustment $layer_adjustment"]
  write_db $build_dir/5_1_grt_design.odb
  exit
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set before [format "before the %s step at %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" \
  [flow_step] $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $before

# hold at FF, then setup and hold at SS, each followed by legal rows and a reroute of what moved
set hold_margin 10.0
if {[flow_step] eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_hold.rpt
  step_done repair_hold
  save_lines $report_dir/5_1_grt_hold_lines.txt [list $before]
  write_db $build_dir/5_1_grt_hold.odb
  exit
}

# Every port that still meets logic gets a buffer beside its pin, and the held test inputs get
# their trees, ahead of the setup repair, which must see their delay. The port buffers of
# test_mode and bist_mode drive their whole trees, which the case analysis hides from repair. The
# first routed run had 227 loads on test_mode's port net.
if {[flow_step] eq "repair"} {
  # Legal rows first, though nothing moves: a buffer inserted in an incremental route before the
  # legaliser has run in the session stops OpenROAD with a floating-point exception.
  detailed_placement
  global_route -start_incremental
  puts "[buffer_bare_ports $block $port_buffer port_buffer] ports buffered"
  unset_case_analysis [get_ports {test_mode bist_mode}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode bist_mode}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_ports.rpt
  step_done port_buffers

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 20 -max_passes 4
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25

  # a port whose buffer the setup repair took out gets one again
  global_route -start_incremental
  puts "[buffer_bare_ports $block $port_buffer port_buffer_repair] ports buffered after the repair"
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt
  check_placement -verbose
  step_done repair_timing

  # ASAP7 has no antenna rules, the check must still come out clean
  check_antennas -report_file $report_dir/5_1_grt_antennas.txt

  estimate_parasitics -global_routing
  save_lines $report_dir/5_1_grt_repair_lines.txt [concat [list "overflow after repair [grid_overflow $block] in the gcell map" \
    $before] [clock_arrival_report $block] \
    [list [format "setup SS worst %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
      [format "hold SS worst %.1f ps, tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/5_1_grt_paths.txt
  write_db $build_dir/5_1_grt.odb
  exit
}

set lines [concat [load_lines $report_dir/5_1_grt_route_lines.txt] [load_lines $report_dir/5_1_grt_hold_lines.txt] \
  [load_lines $report_dir/5_1_grt_repair_lines.txt] [clock_arrival_report $block] [hold_buffer_report $block hold 15.0]]
stage_report 5_1_grt $lines
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/5_1_grt_hold.txt
