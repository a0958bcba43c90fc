source flow/lib/session.tcl

# the power-grid check of one net on a copy of the placed database, started below
if {[flow_step] eq "power_grid"} {
  read_db $::env(BUILD_DIR)/3_place_power_grid.odb
  check_power_grid -net $::env(FLOW_NET)
  exit
}

# Placement loads SS alone. It repairs setup only, which SS binds, and both corners have the same
# Liberty slew and capacitance limits. With FF as well, each timing update of the timing-driven
# placement and the repairs took about twice as long. Hold is repaired after the tree.
set ::env(FLOW_CORNERS) SS
source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

# the limit makes repair_design build trees, the scan enable alone reaches every flop
set_max_fanout 24 [current_design]

# timing-driven global placement, with one timing pass at 30% overflow to save half its run time
set density 0.62
utl::teeStringBegin
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -density $density -pad_left 1 -pad_right 1
set placement_log [utl::teeStringEnd]
step_done global_placement
set overflow unknown
foreach {match value} [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $placement_log] {
  set overflow $value
}

# scan chains by placement
stitch_scan_chains $block $report_dir/scan_chains.txt
step_done scan_stitch

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design
step_done repair_design

# setup repair, which mainly turns the chains that repair_design builds on wide selects into trees
repair_timing -setup -setup_margin 0
step_done repair_timing

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
step_done detailed_placement

# Every cell reaches both supplies. Each net's check takes about a minute, so both run on a copy
# of the database in sessions of their own beside the reports.
write_db $build_dir/3_place_power_grid.odb
set grid_checks [list]
foreach net {VDD VSS} {
  set log $report_dir/3_place_power_grid_$net.log
  lappend grid_checks [start_step flow/rre/place.tcl power_grid $log [list FLOW_NET=$net]] $log
}

# cell density outside the macros in the west, centre and east zones
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scale [expr {double([$core dx]) / $um / 200.0}]
set bounds [list [$core xMin] [expr {[$core xMin] + 40.0 * $scale * $um}] \
  [expr {[$core xMin] + 115.0 * $scale * $um}] [$core xMax]]
set zone_cells {0.0 0.0 0.0}
set zone_macros {0.0 0.0 0.0}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  for {set zone 0} {$zone < 3} {incr zone} {
    set from [lindex $bounds $zone]
    set to [lindex $bounds [expr {$zone + 1}]]
    if {[$master isBlock]} {
      set overlap [expr {max(0.0, min($to, [$box xMax]) - max($from, [$box xMin])) * [$box getDY]}]
      lset zone_macros $zone [expr {[lindex $zone_macros $zone] + $overlap}]
    } elseif {$from <= [$box xMin] && [$box xMin] < $to} {
      lset zone_cells $zone [expr {[lindex $zone_cells $zone] + double([$box getDX]) * [$box getDY]}]
    }
  }
}
set zones [list]
foreach zone {0 1 2} name {west centre east} {
  set free [expr {([lindex $bounds [expr {$zone + 1}]] - [lindex $bounds $zone]) * double([$core dy]) - [lindex $zone_macros $zone]}]
  lappend zones [format "%s %.1f%%" $name [expr {100.0 * [lindex $zone_cells $zone] / $free}]]
}

estimate_parasitics -placement
stage_report 3_place [list "placement overflow $overflow at density $density" \
  "density outside the macros: [join $zones {, }]"]
step_done stage_report

# worst paths at the slow corner
set paths $report_dir/3_place_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $paths

# register to register, the edge-update loop, and the worst read from a macro
report_checks -path_delay max -scenes SS -from [all_registers] -to [all_registers] -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_internal.txt
set edge_flops [get_cells u_edge_regfile.*]
report_checks -path_delay max -scenes SS -from [all_registers] -to $edge_flops -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_edge_loop.txt
report_checks -path_delay max -scenes SS -from [get_cells *.u_macro] -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_macro_read.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full -digits 1 > $report_dir/3_place_hold.txt
step_done reports

set grid_failed 0
foreach {channel log} $grid_checks {
  if {![finish_step $channel $log]} {
    set grid_failed 1
  }
}
file delete $build_dir/3_place_power_grid.odb
step_done power_grid
if {$grid_failed} {
  error "the power grid check failed, see $report_dir/3_place_power_grid_*.log"
}
write_db $build_dir/3_place.odb
