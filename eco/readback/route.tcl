# Detailed route of an ECO step's nets on a routed database. Every other wire is kept, except those
# of the nets that an earlier round found in the way (a pin without access point, or a marker).
source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/finish.tcl

set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
read_db $eco_dir/${step}.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

set touched [load_lines $eco_dir/reports/${step}_nets.txt]
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}

# nets in the way, from the rounds before
set blocking [list]
foreach name [load_lines $eco_dir/reports/${step}_blocking_nets.txt] {
  if {$name ne "" && ![dict exists $routed $name]} {
    dict set routed $name 1
    lappend blocking $name
  }
}
foreach pin_name [load_lines $eco_dir/reports/${step}_blocked_pins.txt] {
  if {$pin_name eq ""} {
    continue
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "the blocked pin $pin_name names no instance"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
    dict set routed [$net getName] 1
    lappend blocking [$net getName]
  }
}
foreach name $blocking {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_line [format "eco route: %d nets of the step and %d blocking nets routed, every other wire kept" \
  [llength $touched] [llength $blocking]]
puts $route_line

set drc_file $eco_dir/reports/${step}_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -verbose 1
set file [open $drc_file]
set drc_report [read $file]
close $file
set markers [regexp -all -line {^violation type} $drc_report]
puts [format "step detailed_route done at %d s" [expr {[clock seconds] - $start}]]

# nets on the markers go to the next round, which removes their wires as well
if {$markers > 0} {
  set file [open $eco_dir/reports/${step}_blocking_nets.txt a]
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

global_connect
check_antennas -report_file $eco_dir/reports/${step}_antennas.txt
write_db $eco_dir/${step}_routed.odb
write_def $eco_dir/${step}_routed.def
write_verilog -remove_cells [physical_only_masters] $eco_dir/${step}_routed.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/${step}_routed.spef
save_lines $eco_dir/reports/${step}_route.txt [list $route_line "detailed route markers $markers"]
puts [format "step extraction done at %d s" [expr {[clock seconds] - $start}]]
