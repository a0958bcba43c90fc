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

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set patch_lines [read_lines $report_dir/7_eco_patch.txt]
set touched [read_lines $report_dir/7_eco_nets.txt]
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}

# nets in the way of the patch, from the rounds before
set blocking [list]
foreach name [read_lines $report_dir/7_eco_blocking_nets.txt] {
  if {![dict exists $routed $name]} {
    dict set routed $name 1
    lappend blocking $name
  }
}
foreach pin_name [read_lines $report_dir/7_eco_blocked_pins.txt] {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "the blocked pin $pin_name names no instance"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "the blocked pin $pin_name names no pin of [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
    dict set routed [$net getName] 1
    lappend blocking [$net getName]
  }
}

set whole [expr {[info exists ::env(ECO_ROUTE_WHOLE)] && $::env(ECO_ROUTE_WHOLE)}]
if {[llength $touched] == 0} {
  set route_line "eco route: no net in the patch, nothing routed"
} elseif {$whole} {
  set route_line [format "eco route: %d nets of the patch, every signal net routed again from its guides" \
    [llength $touched]]
} else {
  set route_line [format "eco route: %d nets of the patch and %d blocking nets routed, every other wire kept" \
    [llength $touched] [llength $blocking]]
}
puts $route_line

# wires removed ahead of the route, the patch's own are gone already
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$whole || [dict exists $routed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router keeps the wires that it reads, moving only those in its way, and routes the nets
# without wires. Wires that an extraction has reordered lose the router's patches, and it then
# finds markers all over the block.
set markers 0
file delete -force $report_dir/7_eco_drc.rpt
if {[llength $touched] > 0} {
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
  set file [open $report_dir/7_eco_drc.rpt]
  set drc_report [read $file]
  close $file
  set markers [regexp -all -line {^violation type} $drc_report]
}
step_done detailed_route

# Nets of the markers that the route was to keep are handed to the next round, which removes
# their wires as well.
if {$markers > 0 && !$whole} {
  set file [open $report_dir/7_eco_blocking_nets.txt a]
  set added 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $drc_report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed $name]} {
      dict set routed $name 1
      puts $file $name
      incr added
    }
  }
  close $file
  error "the ECO route left $markers markers, $added nets on them added to the blocking nets"
}
if {$markers > 0} {
  error "the ECO route left $markers markers, see $report_dir/7_eco_drc.rpt"
}

fill_rows
global_connect
check_antennas -report_file $report_dir/7_eco_antennas.txt

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [physical_only_masters] $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
save_lines $report_dir/7_eco_route_lines.txt [concat $patch_lines \
  [list $route_line "detailed route markers $markers"]]
step_done extraction
