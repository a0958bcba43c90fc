set db_file $::env(CHECK_FLOORPLAN_DB)
set target_pct 56.0
set tolerance_pct 1.0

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
set detail [format "%.2f%% (%.1f um2 of cells and %.1f um2 of macros over %.1f um2 of core, %d taps left out), target %.0f%% within %.1f" \
  $utilisation $cell_area $macro_area $core_area $taps $target_pct $tolerance_pct]
if {abs($utilisation - $target_pct) > $tolerance_pct} {
  puts "FAIL start_utilisation: $detail"
  exit 1
}
puts "PASS start_utilisation: $detail"
