# The functional patch on the released database: new cells in free sites near their pins, new
# registers on a nearby clock leaf and in the scan chain of their nearest register, the cells that
# drive nothing any more removed, and global routes for the nets that changed.
package require json

source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/finish.tcl
source eco/readback/place.tcl
source eco/readback/chains.tcl

set start_db $::env(ECO_START_DB)
set eco_dir $::env(ECO_DIR)
read_db $start_db
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set file [open $eco_dir/8_patch.json]
set patch [json::json2dict [read $file]]
close $file

# names as the netlist writes them, with the brackets that the database escapes
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the database"
}

set new_nets [dict create]
proc patch_net {reference} {
  global block new_nets
  if {[dict exists $reference old]} {
    return [find_object Net [dict get $reference old]]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} {
      error "no port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  set name [dict get $reference new]
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the mean place of the placed cells on a set of nets
proc net_centre {nets skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $skip $inst] >= 0 || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

# cells whose output nobody reads any more
set removed 0
foreach name [dict get $patch removed_cells] {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# new cells and registers, connected
set created [list]
foreach cell [dict get $patch added_cells] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend created $inst
}
set flops [list]
foreach flop [dict get $patch added_flops] {
  set name [string map {[ \\[ ] \\]} [dict get $flop name]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $flop master]] $name]
  foreach pin {D QN} {
    set net [patch_net [dict get $flop $pin]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend created $inst
  lappend flops $inst
}
foreach connection [dict get $patch connections] {
  set inst [find_object Inst [dict get $connection instance]]
  set iterm [$inst findITerm [dict get $connection pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net [dict get $connection net]]
  $iterm connect $net
  touch $net
}

# Placement, registers first and then the gates between them, each near the cells on its nets.
# A cell whose nets hold no placed cell yet waits for a later pass.
row_spans $block
set waiting $created
set distances [list]
for {set pass 0} {[llength $waiting] > 0 && $pass < 20} {incr pass} {
  set later [list]
  foreach inst $waiting {
    set nets [list]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set centre [net_centre $nets [list $inst]]
    if {$centre eq {}} {
      lappend later $inst
      continue
    }
    lappend distances [place_near $inst {*}$centre]
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells found no placed neighbour"
}

# each new register on the clock leaf and in the scan chain of the nearest register of the root clock
set chain_file $::env(ECO_CHAIN_FILE)
set file [open $chain_file]
set chain_lines [split [string trim [read $file]] \n]
close $file
set chain_of [dict create]
set order [dict create]
foreach line $chain_lines {
  if {[regexp {^(\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> chain position inversion name domain]} {
    dict set chain_of $name [list $chain $position $domain]
    dict lappend order $chain $name
  }
}
set root_clock [[$block findBTerm clk] getNet]
set stitched [list]
set inserts [list]
foreach flop $flops {
  lassign [pin_centre [$flop findITerm CLK]] x y
  set best {}
  dict for {name entry} $chain_of {
    lassign $entry chain position domain
    if {$domain ne [$root_clock getName]} {
      continue
    }
    set chain_flops [dict get $order $chain]
    if {$position + 1 >= [llength $chain_flops]} {
      continue
    }
    set other [find_object Inst $name]
    lassign [pin_centre [$other findITerm CLK]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $other $chain $position]
    }
  }
  lassign $best distance neighbour chain position
  set next [find_object Inst [lindex [dict get $order $chain] [expr {$position + 1}]]]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $scan_net
  set chain_flops [dict get $order $chain]
  dict set order $chain [linsert $chain_flops [expr {$position + 1}] [$flop getName]]
  dict set chain_of [$flop getName] [list $chain [expr {$position + 1}] [$root_clock getName]]
  set index 0
  foreach name [dict get $order $chain] {
    dict set chain_of $name [list $chain $index [lindex [dict get $chain_of $name] 2]]
    incr index
  }
  lappend inserts [list [$flop getName] $chain [$neighbour getName]]
  lappend stitched [format "%s: clock %s, chain %d after %s (%.2f um away)" [$flop getName] \
    [[[$flop findITerm CLK] getNet] getName] $chain [$neighbour getName] [expr {$distance / 1000.0}]]
}

# the chain report with the new registers in their places, and the insertions for a later report
write_chain_report $chain_file $eco_dir/reports/scan_chains.txt $inserts [$root_clock getName]
save_lines $eco_dir/reports/8_patch_scan.txt [lmap insert $inserts {join $insert " "}]

# fillers under the new cells
lassign [refill_under $block $created] fillers_removed fillers_added
global_connect
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [dict values $new_nets] {
  touch $net
}

# nets left with no pin lose their wires and go
set dropped 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/8_patch_congestion.rpt

set lines [list \
  [format "patch: %d cells and %d registers added, %d cells removed, %d pins reconnected" \
    [llength [dict get $patch added_cells]] [llength $flops] $removed [llength [dict get $patch connections]]] \
  [format "placement: %d new cells, largest distance from their nets' centre %.2f um, mean %.2f um" \
    [llength $created] [expr {[tcl::mathfunc::max {*}$distances] / 1000.0}] \
    [expr {([tcl::mathop::+ {*}$distances] / double([llength $distances])) / 1000.0}]] \
  [format "fill: %d fillers removed under the new cells, %d laid in the gaps" $fillers_removed $fillers_added] \
  [format "nets: %d touched, whose wires are routed again, %d emptied and removed" [dict size $touched] $dropped]]
foreach line $stitched {
  lappend lines "scan: $line"
}
foreach line $lines {
  puts $line
}
save_lines $eco_dir/reports/8_patch.txt $lines
set file [open $eco_dir/reports/8_patch_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $eco_dir/reports/8_patch_cells.txt w]
foreach inst $created {
  puts $file [format "%s %s %d %d" [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file
check_placement -verbose
write_db $eco_dir/8_patch.odb
