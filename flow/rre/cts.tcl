source flow/lib/session.tcl

# the tree with both corners loaded, the timing repairs one corner a session
if {[flow_step] eq ""} {
  run_steps flow/rre/cts.tcl {{tree {SS FF}} {hold FF} {repair SS} {report FF}}
  exit
}

source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

if {[flow_step] eq "tree"} {
  read_db $build_dir/3_place.odb
  read_constraints
  set block [ord::get_db_block]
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

  # Lockup latches where a chain enters a branch whose clock comes late. Hold repair covers a
  # smaller skew with a few buffers on the shift path.
  set lockup_skew 40.0
  set lockup_lines [insert_lockup_latches $block $report_dir/scan_chains.txt $lockup_skew]
  foreach line $lockup_lines {
    puts $line
  }
  step_done lockup_latches

  repair_design
  step_done repair_design

  save_lines $report_dir/4_cts_tree_lines.txt [concat $balance_lines $lockup_lines]
  save_lines $report_dir/4_cts_macro_clocks.txt $macro_lines
  write_db $build_dir/4_cts_tree.odb
  exit
}

# timing repairs, their step's corner only
set corner [lindex $corners 0]
read_db $build_dir/[dict get {hold 4_cts_tree repair 4_cts_hold report 4_cts} [flow_step]].odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
clock_wire_settings
estimate_parasitics -placement
set before [format "before the %s step at %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" \
  [flow_step] $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $before

# Hold at FF first, then setup and hold at SS, so that a hold buffer that costs setup at SS is
# seen by the setup repair.
set hold_margin 10.0
if {[flow_step] eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  step_done repair_hold
  detailed_placement
  write_db $build_dir/4_cts_hold.odb
  save_lines $report_dir/4_cts_hold_lines.txt [list $before]
  exit
}

# The setup repair stops after a share of the failing endpoints, because a full pass takes hours
# when the RTL misses the period.
if {[flow_step] eq "repair"} {
  repair_timing -setup -repair_tns 20 -max_passes 4
  step_done repair_setup
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  step_done repair_hold
  detailed_placement
  check_placement -verbose
  step_done detailed_placement

  estimate_parasitics -placement
  save_lines $report_dir/4_cts_repair_lines.txt [concat [list $before] [clock_arrival_report $block] \
    [list [format "setup SS worst %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
      [format "hold SS worst %.1f ps, tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/4_cts_paths.txt
  write_db $build_dir/4_cts.odb
  exit
}

set lines [concat [load_lines $report_dir/4_cts_tree_lines.txt] [load_lines $report_dir/4_cts_hold_lines.txt] \
  [load_lines $report_dir/4_cts_repair_lines.txt] [clock_arrival_report $block] [hold_buffer_report $block hold 15.0]]
stage_report 4_cts $lines
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/4_cts_hold.txt
