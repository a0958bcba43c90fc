yosys -import

set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# lvt at the slow corner maps the logic, the other flavours are left to repair
set cell_libs [list]
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend cell_libs $lib_dir/asap7sc7p5t_$group.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list]
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan swap expects DFFHQNx1 only
set dont_use [list]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# macros and kit cells that the RTL instantiates, the clock gate among them, stay black boxes
set box_libs [list]
foreach flavour {RVT SLVT} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
    lappend box_libs $lib_dir/asap7sc7p5t_[string map [list @ ${flavour}_SS_nldm] $group].lib
  }
}
foreach lib [concat $cell_libs $box_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top rre {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top rre

# no state machine is recoded, because sign-off's register check, the scan capture and the lock-step
# memory check map every flop to its rtl register
synth -top rre -flatten -noabc -nofsm -run :fine
synth -top rre -noabc -nofsm -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args [list]
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period_ps {*}$liberty_args {*}$dont_use -constr $build_dir/abc.constr
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# short report, the cell count decides the bearer count
proc count_cells {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}
set stat [open $report_dir/synth_stat.txt]
regexp {Chip area for module '\\rre': ([0-9.]+)} [read $stat] -> area
close $stat
set report [open $report_dir/1_synth.txt w]
set cells [count_cells *]
set buffers [count_cells BUF*]
foreach line [list \
  "stage 1_synth" \
  "cells $cells, [expr {$cells - $buffers}] without buffers" \
  "  flop        [count_cells DFFHQNx1*]" \
  "  buffer      $buffers" \
  "  inverter    [count_cells INV*]" \
  "  clock_gate  [count_cells ICG*]" \
  "  macro       [count_cells fake*]" \
  "  LVT         [count_cells *_ASAP7_75t_L]" \
  "area $area um2, macros included"] {
  puts $line
  puts $report $line
}
close $report
