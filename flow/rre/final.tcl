source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

fill_rows

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $report_dir/6_final_antennas.txt

# the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# one set of extraction rules, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

stage_report 6_final [clock_arrival_report $block]
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/6_final_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/6_final_hold.txt
