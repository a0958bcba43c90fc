source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
set block [ord::get_db_block]

# timing-driven global placement
set density 0.62
utl::teeStringBegin
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
set placement_log [utl::teeStringEnd]
set overflow unknown
foreach {match value} [regexp -all -inline -nocase {overflow:?\s+([0-9.]+)} $placement_log] {
  set overflow $value
}

# scan chains by placement
stitch_scan_chains $block $report_dir/scan_chains.txt

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 3_place [list "placement overflow $overflow at density $density"]

# worst paths at the slow corner
set paths $report_dir/3_place_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $paths

# the edge-update loop, and the worst read from a macro
set edge_flops [get_cells u_edge_regfile.*]
report_checks -path_delay max -scenes SS -to $edge_flops -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_edge_loop.txt
report_checks -path_delay max -scenes SS -from [get_cells *.u_macro] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_macro_read.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full -digits 1 > $report_dir/3_place_hold.txt

write_db $build_dir/3_place.odb
