source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
clock_wire_settings
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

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

# total overflow from the router's congestion table
proc route_overflow {log} {
  set overflow unknown
  foreach {match value} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
    set overflow $value
  }
  return $overflow
}
set overflow [route_overflow $route_log]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set before [format "after global route: setup SS %.1f ps, tns %.1f ps, hold FF %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
  [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
puts $before

# repairs on the routed estimate, each followed by legal rows and a reroute of what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt
step_done repair_design

set hold_margin 10.0
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20 -max_passes 4
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
utl::teeStringBegin
global_route -start_incremental
puts "[buffer_bare_ports $block $port_buffer] ports buffered"

# The port buffers of test_mode and bist_mode now drive their whole trees, which the case
# analysis hides from repair. The first routed run had 227 loads on test_mode's port net.
unset_case_analysis [get_ports {test_mode bist_mode}]
repair_design
set_case_analysis 0 [get_ports {test_mode bist_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt
set repair_log [utl::teeStringEnd]
check_placement -verbose
step_done repair_timing

# ASAP7 has no antenna rules, the check must still come out clean
check_antennas -report_file $report_dir/5_1_grt_antennas.txt

estimate_parasitics -global_routing
stage_report 5_1_grt [list "global route overflow $overflow at adjustment $layer_adjustment" \
  "overflow after repair [route_overflow $repair_log]" $before \
  {*}[clock_arrival_report $block] {*}[hold_buffer_report $block hold 15.0]]
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/5_1_grt_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/5_1_grt_hold.txt
step_done reports

write_db $build_dir/5_1_grt.odb
