set case $::env(FAULT_CASE)
set out_dir $::env(FAULT_DIR)
set build_dir $::env(BUILD_DIR)
set source_db [expr {$case eq "utilisation" ? "2_floorplan.odb" : "3_place.odb"}]
read_db $build_dir/$source_db
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

proc chain_flop {chain position} {
  set file [open $::env(REPORT_DIR)/scan_chains.txt]
  set name ""
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq $chain && [lindex $line 1] eq $position && [llength $line] == 5} {
      set name [lindex [split $line " "] 3]
    }
  }
  close $file
  return [[ord::get_db_block] findInst $name]
}

switch $case {
  utilisation {
    # logic worth 10% of the core removed, below the 56% that the outline was sized for
    set core [$block getCoreArea]
    set removed 0.0
    set target [expr {0.10 * [$core dx] * [$core dy]}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {$removed < $target && [regexp {^(AO|OA|NAND|NOR|INV|BUF)} [$master getName]]} {
        set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
        odb::dbInst_destroy $inst
      }
    }
  }
  orientation {
    set macro [$block findInst u_seg_mem0.u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    $macro setPlacementStatus FIRM
  }
  channel {
    # both banks of a pair face west, so one looks at the back of the other
    set macro [$block findInst u_bank_mem0.u_macro]
    set box [$macro getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
  }
  halo {
    set macro [[$block findInst u_bitmap_mem.u_macro] getBBox]
    foreach inst [$block getInsts] {
      if {[string match NAND2x1* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMax] + $um / 4}] [expr {[$macro yMin] + 27 * $um / 100}]
        break
      }
    }
  }
  pin_side {
    set die [$block getDieArea]
    place_pin -pin_name {mac_desc[0]} -layer M4 -location [list [expr {double([$die xMax]) / $um}] 60.0] -pin_size {0.24 0.024}
  }
  pin_opening {
    set bank [[$block findInst u_bank_mem4.u_macro] getBBox]
    set x [expr {([$bank xMin] + [$bank xMax]) / 2.0 / $um}]
    place_pin -pin_name {scan_in[0]} -layer M5 -location [list [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}] 0] -pin_size {0.024 0.24}
  }
  chain {
    # chain 0 skips its flops 10 to 99
    set flop [chain_flop 0 100]
    set previous [chain_flop 0 9]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  routing_layer {
    set net [[[$block findInst [[chain_flop 3 5] getName]] findITerm QN] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
    $encoder addPoint [expr {50 * $um}] [expr {60 * $um}]
    $encoder addPoint [expr {60 * $um}] [expr {60 * $um}]
    $encoder end
  }
  default {
    error "unknown case $case"
  }
}

file mkdir $out_dir
write_db $out_dir/$source_db
