set case $::env(FAULT_CASE)
set source_db $::env(FAULT_SOURCE)
set out_db $::env(FAULT_DB)
read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

proc chain_flop {chain position} {
  set file [open $::env(CHAIN_FILE)]
  set name ""
  foreach line [split [read $file] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] == 5 && [lindex $fields 0] eq $chain && [lindex $fields 1] eq $position} {
      set name [lindex $fields 3]
    }
  }
  close $file
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no flop at chain $chain position $position"
  }
  return $inst
}

# a buffer-like cell between a pin and its net, placed on the pin's cell
proc insert_cell {iterm master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

switch $case {
  scan_shift {
    # an inverter in the middle of chain 5 turns the rest of its stream over
    insert_cell [[chain_flop 5 401] findITerm SI] INVx1_ASAP7_75t_L fault_scan_inverter
  }
  slvt_share {
    # two in five standard cells to their SLVT twins
    set cells [list]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [string match *_ASAP7_75t_L [$master getName]]} {
        lappend cells $inst
      }
    }
    set count [expr {int(0.4 * [llength $cells])}]
    foreach inst [lrange $cells 0 [expr {$count - 1}]] {
      set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      if {$twin eq "NULL"} {
        error "no SLVT twin of [[$inst getMaster] getName]"
      }
      $inst swapMaster $twin
    }
  }
  chain_balance {
    # flops 10 to 99 of chain 0 move to the head of chain 1
    set first [chain_flop 0 10]
    set last [chain_flop 0 99]
    set resume [chain_flop 0 100]
    set head [chain_flop 1 0]
    set next [chain_flop 1 1]
    set before [[[chain_flop 0 9] findITerm QN] getNet]
    foreach iterm [list [$first findITerm SI] [$resume findITerm SI] [$next findITerm SI]] {
      $iterm disconnect
    }
    [$resume findITerm SI] connect $before
    [$first findITerm SI] connect [[$head findITerm QN] getNet]
    [$next findITerm SI] connect [[$last findITerm QN] getNet]
  }
  start_utilisation {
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
  hold_buffers {
    # six hold cells on every functional input of the deadline macro
    set macro [$block findInst u_deadline_mem.u_macro]
    set index 900000
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set tied 0
      foreach driver [[$iterm getNet] getITerms] {
        incr tied [expr {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
      }
      if {$tied} {
        continue
      }
      for {set i 0} {$i < 6} {incr i} {
        insert_cell $iterm BUFx2_ASAP7_75t_L hold[incr index]
      }
    }
  }
  clock_tree {
    # fifty flops taken off the tree onto the clock port's net
    set port_net [[$block findBTerm clk] getNet]
    set moved 0
    foreach inst [$block getInsts] {
      if {$moved < 50 && [string match SDF* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $port_net
        incr moved
      }
    }
  }
  default {
    error "unknown case $case"
  }
}

file mkdir [file dirname $out_db]
write_db $out_db
