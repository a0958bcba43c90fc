yosys -import

# the steps of flow/synth.tcl up to the flop mapping, keeping every register name as an alias
set lib_dir $::env(LIB_DIR)
set out_dir $::env(MAP_DIR)

set cell_libs [list]
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend cell_libs $lib_dir/asap7sc7p5t_$group.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list]
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
set dont_use [list]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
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

# registers as the rtl writes them
design -save elaborated
yosys proc
write_json $out_dir/registers.json
design -load elaborated

synth -top rre -flatten -noabc -nofsm -run :fine
synth -top rre -noabc -nofsm -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt
write_json $out_dir/aliases.json

# merges after the mapping would leave a register without its netlist twin
dfflibmap -liberty $seq_lib {*}$dont_use
opt
tee -q -o $out_dir/flops.txt select -list t:DFFHQN*
