source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

read_verilog $build_dir/1_synth.v
link_design rre

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# abc buffers high fanout in long chains, repair_design builds trees after placement instead
remove_buffers

# The outline was sized at the RTL freeze of 0e17dda, for 56% of the scan-replaced netlist at 1.5 wide to
# 1 high, and stays fixed since, so utilisation now follows the cell count.
set core_width 224.208
set core_height 149.040
set margin 2.16

# 0.432 um is eight sites and nine M5 tracks, 2.16 um is eight rows and 45 M4 tracks
set grid_x 0.432
set grid_y 2.16
set scan_master [$db findMaster $scan_flop]
set plain_master [$db findMaster $plain_flop]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $plain_master} {
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "core %.3f x %.3f um, %.1f um2 of cells and %.1f um2 of macros, starting utilisation %.2f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# scan flops
puts "swapped [swap_scan_flops $block] flops to $scan_flop"

# macros
proc find_macro {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "macro $name of $master is missing"
  }
  return $inst
}

proc macro_size {master} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $um}] [expr {double([$cell getHeight]) / $um}]]
}

# row is north, south or middle, x is the left edge in microns
proc place_memory {name master orientation x row} {
  global x0 y0 x1 y1
  set inst [find_macro $name $master]
  lassign [macro_size $master] width height
  switch $row {
    north {set y [expr {$y1 - $height}]}
    south {set y $y0}
    middle {set y [expr {($y0 + $y1 - $height) / 2}]}
  }

  # x on sites and M5 tracks, y on M4 tracks so that the pins meet their tracks
  set x [expr {floor($x / $::grid_x + 1e-6) * $::grid_x}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $x
}

lassign [macro_size fakeregfile_128x64] segment_width
lassign [macro_size fakeregfile_64x64] fifo_width
lassign [macro_size fakeregfile_32x46] state_width
lassign [macro_size fakeram_256x64] bank_width

# pairs face each other across their channel, MY on the left and R0 on the right
set two_port_channel 12.0
set bank_channel 10.0
set fifo_inset 10.0
set scale [expr {$core_width / 200.0}]
set west_end [expr {$x0 + 40.0 * $scale}]
set centre_end [expr {$x0 + 115.0 * $scale}]

# west: segment table and ingress fifo
set left [place_memory u_seg_mem0.u_macro fakeregfile_128x64 MY $x0 north]
set right [expr {$left + $segment_width + $two_port_channel}]
place_memory u_seg_mem1.u_macro fakeregfile_128x64 R0 $right north
place_memory u_seg_mem2.u_macro fakeregfile_128x64 MY $left south
place_memory u_seg_mem3.u_macro fakeregfile_128x64 R0 $right south
place_memory u_ingress_fifo_mem.u_macro fakeregfile_64x64 R0 [expr {$x0 + $fifo_inset}] middle

# east: descriptor banks from the east edge westwards, rounded so that a channel only narrows
set bank3_x [expr {floor(($x1 - $bank_width) / $grid_x) * $grid_x}]
set bank2_x [expr {ceil(($bank3_x - $bank_channel - $bank_width) / $grid_x) * $grid_x}]
set bank1_x [expr {floor(($bank2_x - $bank_width) / $grid_x) * $grid_x}]
set bank0_x [expr {ceil(($bank1_x - $bank_channel - $bank_width) / $grid_x) * $grid_x}]
foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
  set x [set bank${bank}_x]
  place_memory u_bank_mem$bank.u_macro fakeram_256x64 $orientation $x north
  place_memory u_bank_mem[expr {$bank + 4}].u_macro fakeram_256x64 $orientation $x south
}
place_memory u_egress_fifo_mem.u_macro fakeregfile_64x64 MY [expr {$x1 - $fifo_inset - $fifo_width}] middle

# centre: cold state on the north edge, the deadlines back to back with the rlc state, bitmap on the south edge
set config_x [expr {$west_end + 2.0}]
set config_x [place_memory u_cfg_mem.u_macro fakeregfile_32x46 MY $config_x north]
set state_x [place_memory u_rlc_state_mem.u_macro fakeregfile_32x46 R0 [expr {$config_x + $state_width + $two_port_channel}] north]
place_memory u_deadline_mem.u_macro fakeregfile_32x46 MY [expr {ceil(($state_x + $state_width) / $grid_x) * $grid_x}] north
place_memory u_bitmap_mem.u_macro fakeregfile_64x64 R0 [expr {($west_end + $centre_end - $fifo_width) / 2}] south

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# rows and taps, the halo keeps cells off the macro pins
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ties next to their loads
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# pins
proc macro_box {name} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}] \
    [expr {double([$box xMax]) / $um}] [expr {double([$box yMax]) / $um}]]
}

proc port_names {patterns} {
  set names [list]
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# pins four tracks apart, on M5 on the north and south edges and on M4 on the west and east edges
set pin_pitch 0.192

# align is start, centre or end of the range from to
proc place_pin_row {edge from to align patterns} {
  global x1 y1 margin pin_pitch
  set names [port_names $patterns]
  set track 0.048
  set offset 0.012
  set length [expr {[llength $names] * $pin_pitch}]
  if {$length > $to - $from + 1e-6} {
    error [format "%d pins of %s need %.1f um on the %s edge, %.1f um are open" \
      [llength $names] $patterns $length $edge [expr {$to - $from}]]
  }
  switch $align {
    start {set first $from}
    centre {set first [expr {($from + $to - $length) / 2}]}
    end {set first [expr {$to - $length}]}
  }
  set die_right [expr {$x1 + $margin}]
  set die_top [expr {$y1 + $margin}]
  set index 0
  foreach name $names {
    set along [expr {ceil(($first + ($index + 0.5) * $pin_pitch - $offset) / $track - 1e-6) * $track + $offset}]
    switch $edge {
      north {place_pin -pin_name $name -layer M5 -location [list $along $die_top] -pin_size {0.024 0.24}}
      south {place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.24}}
      west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.24 0.024}}
      east {place_pin -pin_name $name -layer M4 -location [list $die_right $along] -pin_size {0.24 0.024}}
    }
    incr index
  }
}

# the opening between two macros of one row, less a clearance
proc opening {left right} {
  set clearance 1.0
  lassign [macro_box $left] left_x0 left_y0 left_x1 left_y1
  lassign [macro_box $right] right_x0 right_y0 right_x1 right_y1
  if {$right_x0 > $left_x1} {
    return [list [expr {$left_x1 + $clearance}] [expr {$right_x0 - $clearance}]]
  }
  return [list [expr {$left_y1 + $clearance}] [expr {$right_y0 - $clearance}]]
}

# clock and reset at the centre of the north edge, AXI4-Lite west of them, the time base east
lassign [opening u_deadline_mem.u_macro u_bank_mem0.u_macro] north_from north_to
set centre [expr {($x0 + $x1) / 2}]
if {$centre < $north_from || $centre > $north_to} {
  error "the north opening $north_from to $north_to misses the centre"
}
place_pin_row north [expr {$centre - $pin_pitch}] [expr {$centre + $pin_pitch}] centre {clk rst_n}
place_pin_row north $north_from [expr {$centre - 2 * $pin_pitch}] end {axil_aw* axil_w* axil_b* axil_ar* axil_r* axil_rst_n}
place_pin_row north [expr {$centre + 2 * $pin_pitch}] $north_to start {axi_clk_en time_base*}

place_pin_row west {*}[opening u_seg_mem2.u_macro u_seg_mem0.u_macro] centre {mac_valid mac_ready mac_desc*}
place_pin_row east {*}[opening u_bank_mem7.u_macro u_bank_mem3.u_macro] centre {dec_valid dec_ready dec_desc*}
place_pin_row south {*}[opening u_bitmap_mem.u_macro u_bank_mem4.u_macro] centre \
  {test_mode scan_en scan_in* scan_out* bist_mode bist_start bist_done bist_fail buf_* sts_*}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edges"
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The macros draw three quarters of the power (6.5 mW a two-port, 3.6 mW a single-port, with
# the estimates added), so M8 and M9 run at twice the density that the logic alone needs. With
# the M9 straps 21.6 um apart the drop reached 27 mV at the 32x46 macros of the north row.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5, M6 and M7 at half the pitch over the macros, whose M4 supply pins take the densest load,
# so that each net has two M7 straps over even the 6 um wide 32x46 macro
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
pdngen

stage_report 2_floorplan {"timing without wires"}
write_db $build_dir/2_floorplan.odb
