set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set view_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set view_db $build_dir/7_eco.odb
if {[info exists ::env(VIEW_DB)]} {
  set view_db $::env(VIEW_DB)
}
set ::clock_tree_built 1

# The timing model must see one corner only, else the fast view takes the slow clock to
# output. The corner-free views come from a session of both corners.
if {$corner eq "none"} {
  source flow/rre/setup.tcl
  source flow/lib/finish.tcl
  read_db $view_db
  read_constraints

  write_abstract_lef -bloat_occupied_layers $view_dir/rre.lef
  write_verilog -remove_cells [physical_only_masters] $view_dir/rre.v
  write_sdc -no_timestamp $view_dir/rre.sdc
  exit
}

read_db $view_db
foreach flavour {L R SL} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${flavour}VT_${corner}_nldm] $group].lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# The model would count the driving cell of the clock port into every arc, so the constraints
# are read with set_driving_cell set aside.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# parasitics of this corner, one set of extraction rules for both
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/rre_$corner.spef
read_spef $view_dir/rre_$corner.spef

# the model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rre_$corner -cell_name rre $view_dir/rre_$corner.lib
report_checks -path_delay min_max -group_path_count 1 -digits 1
