set db_file $::env(CHECK_FLOORPLAN_DB)
set target_pct 56.0
set frozen_core {224.208 149.040}

if {![file exists $db_file]} {
  puts "FAIL start_utilisation: no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# cells of the scan-replaced netlist and macros, as the floorplan sizes the core; the taps
# come after the sizing and are left out
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr plain_flops [string match DFF* [$master getName]]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  puts "FAIL start_utilisation: $db_file has no core or no cells"
  exit 1
}
if {$plain_flops > 0} {
  puts "FAIL start_utilisation: $plain_flops flops are not scan-replaced in $db_file"
  exit 1
}

set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# the core was sized for the target at the RTL freeze and is held since, cells added after it raise
# the utilisation
lassign $frozen_core frozen_width frozen_height
set core_width [expr {double([$core dx]) / $um}]
set core_height [expr {double([$core dy]) / $um}]
set frozen [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}]
set detail [format "%.2f%% (%.1f um2 of cells and %.1f um2 of macros over a core of %.3f x %.3f um, %d taps left out), the freeze's core %.3f x %.3f um at %.0f%%" \
  $utilisation $cell_area $macro_area $core_width $core_height $taps $frozen_width $frozen_height $target_pct]
if {!$frozen || $utilisation < $target_pct} {
  puts "FAIL start_utilisation: $detail"
  exit 1
}
puts "PASS start_utilisation: $detail"
