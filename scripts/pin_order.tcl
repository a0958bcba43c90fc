set db_file $::env(VIEW_DB)
set csv_file $::env(PIN_CSV)
set summary_file $::env(PIN_SUMMARY)

if {![file exists $db_file]} {
  puts "FAIL pin_order: no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::um}]]
}

# the die side nearest to the shape
proc edge_of {box} {
  global die
  set gaps [list \
    N [expr {abs([$die yMax] - ([$box yMin] + [$box yMax]) / 2)}] \
    S [expr {abs(([$box yMin] + [$box yMax]) / 2 - [$die yMin])}] \
    E [expr {abs([$die xMax] - ([$box xMin] + [$box xMax]) / 2)}] \
    W [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$die xMin])}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $edge
      set nearest $gap
    }
  }
  return $best
}

# one row a signal pin, one a supply strap
set rows [list]
set faults [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes [list]
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend faults "$name has no pin shape"
    continue
  }
  if {!$supply && [llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] pin shapes"
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edge [expr {$supply ? "area" : [edge_of $box]}]
    set along [expr {$edge in {N S area} ? $x : $y}]
    lappend rows [list $name $direction $edge [[$box getTechLayer] getName] $x $y \
      [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}] $along]
  }
}

if {[llength $faults] > 0} {
  puts "FAIL pin_order: [join [lrange $faults 0 5] {; }]"
  exit 1
}

# order along each edge, from west to east on N and S, from south to north on E and W
set ordered [list]
set edges [dict create]
foreach edge {N E S W area} {
  set order 0
  foreach row [lsort -real -index 8 [lsearch -all -inline -index 2 $rows $edge]] {
    lappend ordered [concat [lrange $row 0 7] [incr order]]
    dict lappend edges $edge [concat [lrange $row 0 7] $order]
  }
}

set csv [open $csv_file w]
puts $csv "port,direction,edge,layer,x_um,y_um,width_um,height_um,order"
foreach row $ordered {
  lassign $row name direction edge layer x y width height order
  puts $csv [join [list $name $direction $edge $layer [microns $x] [microns $y] [microns $width] [microns $height] $order] ,]
}
close $csv

# runs of one bus along each edge, then the supply straps
set summary [open $summary_file w]
puts $summary [format "%-4s %-8s %-14s %5s %-5s %9s %9s" edge order bus pins layer from_um to_um]
dict for {edge members} $edges {
  if {$edge eq "area"} {
    continue
  }
  set run ""
  foreach row [concat $members [list {}]] {
    lassign $row name direction - layer x y - - order
    regsub {\[\d+\]$} $name {} bus
    if {$run ne "" && ($row eq "" || $bus ne [dict get $run bus] || $layer ne [dict get $run layer])} {
      puts $summary [format "%-4s %-8s %-14s %5d %-5s %9.3f %9.3f" $edge \
        [dict get $run first]-[dict get $run last] [dict get $run bus] [dict get $run count] \
        [dict get $run layer] [microns [dict get $run from]] [microns [dict get $run to]]]
      set run ""
    }
    if {$row eq ""} {
      break
    }
    set along [expr {$edge in {N S} ? $x : $y}]
    if {$run eq ""} {
      set run [dict create bus $bus layer $layer first $order count 0 from $along]
    }
    dict set run last $order
    dict set run to $along
    dict incr run count
  }
}
if {[dict exists $edges area]} {
  set straps [dict get $edges area]
  foreach net [lsort -unique [lmap row $straps {lindex $row 0}]] {
    set mine [lsearch -all -inline -index 0 $straps $net]
    set first [lindex $mine 0]
    set pitch [expr {[llength $mine] > 1 ? [microns [expr {[lindex $mine 1 4] - [lindex $first 4]}]] : 0}]
    puts $summary [format "%s: %d straps on %s, %s um wide, x from %s to %s um every %s um, y from %s to %s um" \
      $net [llength $mine] [lindex $first 3] [microns [lindex $first 6]] [microns [lindex $first 4]] \
      [microns [lindex $mine end 4]] $pitch [microns [expr {[lindex $first 5] - [lindex $first 7] / 2.0}]] \
      [microns [expr {[lindex $first 5] + [lindex $first 7] / 2.0}]]]
  }
}
close $summary

set counts [list]
foreach edge {N E S W area} {
  lappend counts "$edge [llength [lsearch -all -index 2 $ordered $edge]]"
}
puts "PASS pin_order: [llength $ordered] rows ([join $counts {, }]) in $csv_file"
