source flow/lib/scan.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# the flow's routing layers, read from its setup without loading the libraries
set setup [open flow/rre/setup.tcl]
if {![regexp -line {^set signal_layers \{(M\d) (M\d)\}} [read $setup] -> bottom top]} {
  error "no signal layers in the flow setup"
}
close $setup
set signal_layers [list $bottom $top]

set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAIN_FILE)] ? $::env(CHECK_CHAIN_FILE) : "$report_dir/scan_chains.txt"}]

# targets of the specification
set start_utilisation 56.0
set frozen_core {224.208 149.040}
set aspect 1.5
set chain_balance 0.10
set keep_out 1.0
set two_port_channel {11.0 13.0}
set bank_channel_max 10.0
set fifo_inset_max 12.0
set flush_tolerance 0.3
set centre_pins {clk rst_n}
set centre_tolerance 5.0
set edges {
  mac_* west
  dec_* east
  axil_* north
  axi_clk_en north
  time_base* north
  clk north
  rst_n north
  buf_* south
  sts_* south
  scan_* south
  test_mode south
  bist_* south
}

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::um}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

# starting utilisation on the floorplan database: netlist cells and macros over the core, taps left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set um [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![is_tap $master]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
lassign [box_um [$floorplan_block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilisation [expr {100.0 * $used / $core_area}]
# The outline was sized for 56% at the RTL freeze and is held since, so the utilisation only rises
# with the cells added after it.
lassign $frozen_core frozen_width frozen_height
set frozen [expr {abs($core_x1 - $core_x0 - $frozen_width) < 0.001 && abs($core_y1 - $core_y0 - $frozen_height) < 0.001}]
result utilisation [expr {$frozen && $utilisation >= $start_utilisation}] \
  [format "%.2f%% at the floorplan in a core of %.3f x %.3f um, the freeze's %.3f x %.3f um at %.0f%%" \
  $utilisation [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $frozen_width $frozen_height $start_utilisation]

# the placed database
read_db $placed_db
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
result outline [expr {abs($width / $height - $aspect) < 0.02}] [format "core %.3f x %.3f um" $width $height]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note placed utilisation %.1f%% with taps and repair buffers" [expr {100.0 * $placed_area / ($width * $height)}]]

# macros
set expected {
  u_seg_mem0.u_macro fakeregfile_128x64 u_seg_mem1.u_macro fakeregfile_128x64
  u_seg_mem2.u_macro fakeregfile_128x64 u_seg_mem3.u_macro fakeregfile_128x64
  u_cfg_mem.u_macro fakeregfile_32x46 u_rlc_state_mem.u_macro fakeregfile_32x46
  u_deadline_mem.u_macro fakeregfile_32x46 u_bitmap_mem.u_macro fakeregfile_64x64
  u_ingress_fifo_mem.u_macro fakeregfile_64x64 u_egress_fifo_mem.u_macro fakeregfile_64x64
  u_bank_mem0.u_macro fakeram_256x64 u_bank_mem1.u_macro fakeram_256x64
  u_bank_mem2.u_macro fakeram_256x64 u_bank_mem3.u_macro fakeram_256x64
  u_bank_mem4.u_macro fakeram_256x64 u_bank_mem5.u_macro fakeram_256x64
  u_bank_mem6.u_macro fakeram_256x64 u_bank_mem7.u_macro fakeram_256x64
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set missing [list]
dict for {name master} $expected {
  if {![dict exists $macros $name] || [[[dict get $macros $name] getMaster] getName] ne $master} {
    lappend missing $name
  }
}
result macro_set [expr {[llength $missing] == 0 && [dict size $macros] == [dict size $expected]}] \
  "[dict size $macros] macros, missing or wrong: [join $missing]"

# pins of every macro sit on its west side, which MY turns to the east
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set bad_orientation [list]
set bad_grid [list]
set bad_flush [list]
foreach {name inst} $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend bad_orientation "$name $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_grid "$name [$inst getPlacementStatus]"
  }
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  set column [expr {($mx0 - $x0) / $site_width}]
  if {abs($column - round($column)) > 1e-3 || $mx0 < $x0 || $mx1 > $x1 || $my0 < $y0 || $my1 > $y1} {
    lappend bad_grid "$name off the sites or the core"
  }
  set flush [expr {abs($my1 - $y1) <= $flush_tolerance || abs($my0 - $y0) <= $flush_tolerance}]
  if {[string match u_*_fifo_mem* $name]} {
    set inset [expr {[string match u_ingress* $name] ? $mx0 - $x0 : $x1 - $mx1}]
    if {$inset > $fifo_inset_max || $inset < 1.0} {
      lappend bad_flush [format "%s %.1f um from its edge" $name $inset]
    }
  } elseif {!$flush} {
    lappend bad_flush $name
  }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] "upright R0 or MY only [join $bad_orientation {, }]"
result macro_grid [expr {[llength $bad_grid] == 0}] "fixed, on the sites and inside the core [join $bad_grid {, }]"
result macro_edges [expr {[llength $bad_flush] == 0}] "pairs flush with the north or south edge, fifos inside their edge [join $bad_flush {, }]"

set overlaps [list]
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  lassign [box_um [[dict get $macros [lindex $names $i]] getBBox]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [box_um [[dict get $macros [lindex $names $j]] getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3} {
      lappend overlaps "[lindex $names $i] [lindex $names $j]"
    }
  }
}
result macro_overlap [expr {[llength $overlaps] == 0}] "no two macros overlap [join $overlaps {, }]"

# the channel in front of each macro's pins, up to the next macro or the core edge
set bad_channels [list]
foreach {name inst} $macros {
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  set gap [expr {$facing_east ? $x1 - $mx1 : $mx0 - $x0}]
  set neighbour ""
  foreach {other other_inst} $macros {
    if {$other eq $name} {
      continue
    }
    lassign [box_um [$other_inst getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $my1 || $oy1 <= $my0} {
      continue
    }
    set distance [expr {$facing_east ? $ox0 - $mx1 : $mx0 - $ox1}]
    if {$distance > -1e-3 && $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  # past the widest pair channel the pins face open core
  if {$neighbour eq "" || $gap > [lindex $two_port_channel 1]} {
    if {$gap < 8.0} {
      lappend bad_channels [format "%s faces an obstacle at %.1f um" $name $gap]
    }
    continue
  }
  set other_inst [dict get $macros $neighbour]
  set faces_back [expr {[$other_inst getOrient] eq ($facing_east ? "R0" : "MY")}]
  set master [[$inst getMaster] getName]
  if {!$faces_back} {
    lappend bad_channels [format "%s faces the back of %s" $name $neighbour]
  } elseif {$master eq "fakeram_256x64" && $gap > $bank_channel_max + 1e-3} {
    lappend bad_channels [format "%s channel %.2f um" $name $gap]
  } elseif {$master ne "fakeram_256x64" && ($gap < [lindex $two_port_channel 0] || $gap > [lindex $two_port_channel 1])} {
    lappend bad_channels [format "%s channel %.2f um" $name $gap]
  }
}
result macro_channels [expr {[llength $bad_channels] == 0}] "pins face a channel [join $bad_channels {, }]"

# keep-outs: no standard cell within the halo of a macro
set macro_boxes [list]
foreach {name inst} $macros {
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  lappend macro_boxes [list $name [expr {$mx0 - $keep_out}] [expr {$my0 - $keep_out}] [expr {$mx1 + $keep_out}] [expr {$my1 + $keep_out}]]
}
set intruders [list]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach box $macro_boxes {
    lassign $box name hx0 hy0 hx1 hy1
    if {$cx0 < $hx1 - 1e-3 && $hx0 < $cx1 - 1e-3 && $cy0 < $hy1 - 1e-3 && $hy0 < $cy1 - 1e-3} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result keep_out [expr {[llength $intruders] == 0 && $unplaced == 0}] \
  "[llength $intruders] cells inside a [format %.1f $keep_out] um halo, $unplaced unplaced [join [lrange $intruders 0 4] {, }]"

# pins: side, layer and openings
proc expected_edge {name} {
  foreach {pattern edge} $::edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return unknown
}

set wrong_side [list]
set wrong_layer [list]
set behind_macro [list]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set edge [expected_edge $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] px0 py0 px1 py1
      set layer [[$box getTechLayer] getName]
      set side unknown
      if {$py1 >= $die_y1 - 1e-3} {
        set side north
      } elseif {$py0 <= $die_y0 + 1e-3} {
        set side south
      } elseif {$px0 <= $die_x0 + 1e-3} {
        set side west
      } elseif {$px1 >= $die_x1 - 1e-3} {
        set side east
      }
      if {$side ne $edge} {
        lappend wrong_side "$name on $side, wanted $edge"
      }
      if {$layer ni [expr {$side in {north south} ? {M5 M7} : {M4 M6}}]} {
        lappend wrong_layer "$name on $layer"
      }
      set along [expr {$side in {north south} ? ($px0 + $px1) / 2 : ($py0 + $py1) / 2}]
      foreach {macro inst} $macros {
        lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
        set touches [switch $side {
          north {expr {abs($my1 - $y1) <= $flush_tolerance && $along > $mx0 && $along < $mx1}}
          south {expr {abs($my0 - $y0) <= $flush_tolerance && $along > $mx0 && $along < $mx1}}
          west {expr {$mx0 - $x0 <= $flush_tolerance && $along > $my0 && $along < $my1}}
          east {expr {$x1 - $mx1 <= $flush_tolerance && $along > $my0 && $along < $my1}}
          default {expr 0}
        }]
        if {$touches} {
          lappend behind_macro "$name behind $macro"
        }
      }
      if {$name in $centre_pins && abs($along - ($x0 + $x1) / 2) > $centre_tolerance} {
        lappend wrong_side [format "%s %.1f um from the centre" $name [expr {$along - ($x0 + $x1) / 2}]]
      }
    }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "$pin_count ports on their edges [join [lrange $wrong_side 0 4] {, }]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "M5 or M7 north and south, M4 or M6 west and east [join [lrange $wrong_layer 0 4] {, }]"
result pin_openings [expr {[llength $behind_macro] == 0}] "no port behind a macro [join [lrange $behind_macro 0 4] {, }]"

# routing layers: signal up to the flow's top layer, M8 and M9 for supply only
proc wire_layers {wire} {
  set layers [list]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend layers [$decoder getLayer]
    }
  }
  return [lsort -unique $layers]
}

set top_signal [[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]]
set top_level [$top_signal getRoutingLevel]
set wrong_routing [list]
if {[lindex $signal_layers 1] ne "M7"} {
  lappend wrong_routing "flow routes signals up to [lindex $signal_layers 1]"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $top_level} {
        lappend wrong_routing "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_level} {
        lappend wrong_routing "[$net getName] special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M9"} {
        lappend wrong_routing "supply pin [$bterm getName] on $layer"
      }
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend wrong_routing "port [$bterm getName] on $layer"
      }
    }
  }
}
result routing_layers [expr {[llength $wrong_routing] == 0}] "signal on M1 to M7, supply pins on M9 [join [lrange $wrong_routing 0 4] {, }]"

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc next_scan_loads {net} {
  set found [list]
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversion
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversion]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {($inversion + [string match INV* $master]) % 2}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set scan_enable_missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr scan_enable_missing
    }
  }
}

set lengths [list]
set chain_faults [list]
set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set loads [next_scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops with [llength $loads] next stages"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend chain_faults "chain $chain meets [$object getName] twice"
      break
    }
    dict set visited [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at an open QN"
      break
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set covered [dict size $visited]
if {$covered != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $covered}] scan flops on no chain"
}
if {$scan_enable_missing > 0} {
  lappend chain_faults "$scan_enable_missing scan flops without a scan enable"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "[llength $lengths] chains hold $covered of $scan_flops flops [join [lrange $chain_faults 0 4] {, }]"
result scan_balance [expr {$shortest > 0 && $longest <= (1.0 + $chain_balance) * $shortest}] \
  "lengths $shortest to $longest"

# the chain description must agree with the database
set described [list]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
      lappend described $length
    }
  }
  close $file
}
result scan_description [expr {$described eq $lengths}] "$chain_file gives [llength $described] chains"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
