# Placement of ECO cells in free sites of a filled layout. No placed cell moves: a new cell takes
# the nearest span of sites that holds only filler, and the filler around it is laid again.

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# occupied site spans of each row, fillers left out
proc row_spans {block} {
  global eco_rows eco_taken
  set eco_rows [list]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend eco_rows [list $row [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set eco_rows [lsort -integer -index 1 $eco_rows]
  array unset eco_taken
  set row_height [[[lindex $eco_rows 0 0] getSite] getHeight]
  set first_y [lindex $eco_rows 0 1]
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
      lappend eco_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
  foreach y [array names eco_taken] {
    set eco_taken($y) [lsort -integer -index 0 $eco_taken($y)]
  }
}

# the free span nearest to a point in one row, as {distance x}, or {} if the row has none
proc nearest_in_row {entry width target_x target_y} {
  global eco_taken
  lassign $entry row y x0 x1 site
  set spans [expr {[info exists eco_taken($y)] ? $eco_taken($y) : {}}]
  set best {}
  set start $x0
  foreach span [concat $spans [list [list $x1 $x1]]] {
    lassign $span taken_start taken_end
    if {$taken_start - $start >= $width} {
      set x [expr {$target_x - $width / 2}]
      set x [expr {$x < $start ? $start : $x}]
      set x [expr {$x + $width > $taken_start ? $taken_start - $width : $x}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      if {$x < $start} {
        set x [expr {$x + $site}]
      }
      if {$x + $width <= $taken_start} {
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x]
        }
      }
    }
    set start [expr {$taken_end > $start ? $taken_end : $start}]
  }
  return $best
}

proc place_near {inst target_x target_y} {
  global eco_rows eco_taken
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach entry $eco_rows {
    lassign $entry row y
    set row_distance [expr {abs($y - $target_y)}]
    if {$best ne {} && $row_distance >= [lindex $best 0]} {
      continue
    }
    if {$height > [[$row getSite] getHeight]} {
      error "[$inst getName] spans more than one row"
    }
    set found [nearest_in_row $entry $width $target_x $target_y]
    if {$found ne {} && ($best eq {} || [lindex $found 0] < [lindex $best 0])} {
      set best [list [lindex $found 0] [lindex $found 1] $y [lindex $entry 5]]
    }
  }
  if {$best eq {}} {
    error "no free site for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_taken($y) [list $x [expr {$x + $width}]]
  set eco_taken($y) [lsort -integer -index 0 $eco_taken($y)]
  return $distance
}

# fillers under the new cells go, and the gaps they leave get filler of the same rows again
proc refill_under {block insts} {
  set filler_masters [list]
  foreach name {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
    lappend filler_masters [[ord::get_db] findMaster $name]
  }
  set removed 0
  set added 0
  set gaps [list]
  set boxes [list]
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fillers [list]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach cell_box $boxes {
      lassign $cell_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend fillers $inst
        break
      }
    }
  }
  foreach filler $fillers {
    set box [$filler getBBox]
    lappend gaps [list [$box xMin] [$box yMin] [$box xMax] [$filler getOrient] [[$filler getMaster] getName]]
    odb::dbInst_destroy $filler
    incr removed
  }
  foreach gap $gaps {
    lassign $gap x0 y x1 orient master_name
    set flavour [lindex [split $master_name _] end]
    set free [list [list $x0 $x1]]
    foreach cell_box $boxes {
      lassign $cell_box cx0 cy0 cx1 cy1
      if {$y < $cy0 || $y >= $cy1} {
        continue
      }
      set next [list]
      foreach span $free {
        lassign $span s0 s1
        if {$cx1 <= $s0 || $cx0 >= $s1} {
          lappend next $span
          continue
        }
        if {$cx0 > $s0} {
          lappend next [list $s0 $cx0]
        }
        if {$cx1 < $s1} {
          lappend next [list $cx1 $s1]
        }
      }
      set free $next
    }
    foreach span $free {
      lassign $span s0 s1
      set x $s0
      while {$x < $s1} {
        set placed 0
        foreach size {FILLER FILLERxp5} {
          set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
          if {$x + [$master getWidth] <= $s1} {
            set name [format "readback_filler_%d_%d" $y $x]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            set placed 1
            incr added
            break
          }
        }
        if {!$placed} {
          error "a gap of [expr {$s1 - $x}] dbu at ($x, $y) fits no filler"
        }
      }
    }
  }
  return [list $removed $added]
}
