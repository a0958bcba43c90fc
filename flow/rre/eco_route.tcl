source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl

read_db $build_dir/7_eco_patch.odb
set ::clock_tree_built 1
read_constraints
clock_wire_settings
set block [ord::get_db_block]
set start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::start}]]
}

set file [open $report_dir/7_eco_patch.txt]
set patch_lines [split [string trim [read $file]] \n]
close $file
set file [open $report_dir/7_eco_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# An ECO route that kept the untouched wires stopped twice on the first routed database, at 30%
# of its first pass with 1.44 M markers and then with DRT-1231 on a pin far from any change,
# also with the other nets' guides cleared and the blocked net's wires removed. A change of any
# size therefore routes the whole block again from its guides.
if {[llength $touched] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set route_line [format "eco route: %d nets of the patch%s" [llength $touched] \
  [expr {[llength $touched] > 0 ? ", every signal net routed again from its guides" : ", nothing to route"}]]
puts $route_line

set violations 0
if {[llength $touched] > 0} {
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
  set file [open $report_dir/7_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$violations > 0} {
  error "the ECO route left $violations markers, see $report_dir/7_eco_drc.rpt"
}
step_done detailed_route

fill_rows
global_connect
check_antennas -report_file $report_dir/7_eco_antennas.txt

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [physical_only_masters] $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
stage_report 7_eco [concat $patch_lines [list $route_line "detailed route markers $violations"] \
  [hold_buffer_report $block hold 15.0]]
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/7_eco_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/7_eco_hold.txt
step_done reports
