source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

read_db $build_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

clock_wire_settings

# The flow constraints hold test_mode and bist_mode by case analysis, so repair_design left
# their nets alone, and test_mode reached about 215 pins with a slew of 1.9 ns. The case
# analysis is lifted for this repair.
unset_case_analysis [get_ports {test_mode bist_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode bist_mode}]

# The tree builder would put the macros on a tree of their own and clock them early, so their
# clock pins leave the root net now and join the register tree afterwards.
set gated [gated_flops $block]
set macro_clock_pins [detach_macro_clocks $block]
puts "[llength $macro_clock_pins] macro clock pins taken off the root net"

# one tree for clk and, behind the gate, axi_clk
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
step_done clock_tree_synthesis

set macro_lines [hang_macro_clocks $block $macro_clock_pins $gated $clock_buffer]
foreach line $macro_lines {
  puts $line
}

detailed_placement
step_done tree_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
clock_wire_settings
estimate_parasitics -placement
set advance_lines [advance_late_macro_clocks $block clk 6.0]
set tree_lines [concat $advance_lines [clock_arrival_report $block]]

# the gated branch to the mean of the root clock
set balance_lines [balance_gated_branch u_axil_clock_gate.u_icg clk axi_clk BUFx4_ASAP7_75t_L]
foreach line [concat $tree_lines $balance_lines [clock_arrival_report $block]] {
  puts $line
}
puts [format "setup SS %.1f ps, hold FF %.1f ps" [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
report_checks -path_delay min -scenes FF -group_path_count 10 -format end

# Lockup latches where a chain enters a branch whose clock comes late. Hold repair covers a
# smaller skew with a few buffers on the shift path.
set lockup_skew 40.0
set lockup_lines [insert_lockup_latches $block $report_dir/scan_chains.txt $lockup_skew]
foreach line $lockup_lines {
  puts $line
}
step_done lockup_latches

# Setup first, then hold with a margin at both corners. The setup repair stops after a share of
# the failing endpoints, because the RTL still misses the period and a full pass takes hours.
set hold_margin 10.0
repair_design
repair_timing -setup -repair_tns 20 -max_passes 4
step_done repair_setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
step_done repair_hold
detailed_placement
check_placement -verbose
step_done detailed_placement

estimate_parasitics -placement
set final_tree_lines [clock_arrival_report $block]
stage_report 4_cts [concat $balance_lines $final_tree_lines [hold_buffer_report $block hold 15.0] $lockup_lines]
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/4_cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/4_cts_hold.txt
set file [open $report_dir/4_cts_macro_clocks.txt w]
puts $file [join $macro_lines \n]
close $file
step_done reports

write_db $build_dir/4_cts.odb
