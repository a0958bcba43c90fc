set db_file $::env(CHECK_DB)
set limit_pct 35.0

if {![file exists $db_file]} {
  puts "FAIL slvt_share: no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Taps, fill and decap are left out, as in the cell count of sign-off's placement figures.
# They hold no logic, and the flow sets their flavour, not the synthesis or the repair.
set counted 0
set slvt 0
set physical 0
set physical_slvt 0
set unknown [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set is_physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} $name]}]
  if {$is_physical} {
    incr physical
    incr physical_slvt [expr {$flavour eq "SL"}]
  } else {
    incr counted
    incr slvt [expr {$flavour eq "SL"}]
  }
}

if {[llength $unknown] > 0} {
  puts "FAIL slvt_share: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$counted == 0} {
  puts "FAIL slvt_share: no standard cells in $db_file"
  exit 1
}

set share [expr {100.0 * $slvt / $counted}]
set share_all [expr {100.0 * ($slvt + $physical_slvt) / ($counted + $physical)}]
set detail [format "%d of %d standard cells are SLVT (%.1f%%), limit %.0f%%; %d taps, fill and decap left out (%.1f%% with them)" \
  $slvt $counted $share $limit_pct $physical $share_all]
if {$share > $limit_pct} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
