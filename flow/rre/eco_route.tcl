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

# A pin that an earlier attempt found without access point gets its net routed again as well.
# The router stopped so with DRT-1231 on untouched nets beside the patch.
set blocked_nets [list]
if {[file exists $report_dir/7_eco_blocked_pins.txt]} {
  set file [open $report_dir/7_eco_blocked_pins.txt]
  foreach pin_name [split [string trim [read $file]] \n] {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "blocked pin $pin_name names no instance"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [lsearch -exact $blocked_nets [$net getName]] < 0} {
      lappend blocked_nets [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  close $file
}

# The last resort routes the whole block again from its guides.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
if {$reroute_all && [llength $touched] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Every other net keeps its wires and loses its guides. With guides, the router assigns tracks
# to every net again and lays the new wires over the old ones, 1.44 M markers on the first
# routed database.
if {!$reroute_all} {
  set routed [dict create]
  foreach name [concat $touched $blocked_nets] {
    dict set routed $name 1
  }
  foreach net [$block getNets] {
    if {![dict exists $routed [$net getName]]} {
      $net clearGuides
    }
  }
}
set route_line [format "eco route: %d nets of the patch, %d more beside pins without access%s" \
  [llength $touched] [llength $blocked_nets] [expr {$reroute_all ? ", every wire routed again" : ""}]]
puts $route_line

set violations 0
if {[llength $touched] > 0} {
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
  set file [open $report_dir/7_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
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
