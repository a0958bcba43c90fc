source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

if {![grt::have_routes]} {
  error "the database has no global route"
}

# signal layers as set for the global route, M8 and M9 stay power only
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $report_dir/5_2_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
step_done detailed_route

# markers left by the router
set violations 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set file [open $report_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

check_antennas -report_file $report_dir/5_2_route_antennas.txt
step_done antennas

# no timing lines, which with both corners loaded would be those of the mixed axi_clk latency; the
# final stage times the extracted layout
stage_report 5_2_route [list "detailed route markers $violations"] 0
write_db $build_dir/5_route.odb

if {$violations > 0} {
  error "detailed route left $violations markers, see $report_dir/5_2_route_drc.rpt"
}
