source flow/lib/session.tcl

# Fill and extraction, then the timing of each sign-off mode at each corner, one corner a session
# as at sign-off, then the stage report.
set timing_runs [list]
foreach mode {func mbist shift} {
  foreach corner {SS FF} {
    lappend timing_runs [list timing $corner flow/sdc/rre_$mode.sdc]
  }
}
# The ECO stage reads its routed database the same way, with REPORT_STAGE=7_eco.
set stage 6_final
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
if {[flow_step] eq ""} {
  if {$stage eq "6_final"} {
    run_steps flow/rre/final.tcl [concat {{finish SS}} $timing_runs {{report SS}}]
  } else {
    run_steps flow/rre/final.tcl [concat $timing_runs {{report SS}}]
  }
  exit
}

source flow/rre/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl

if {[flow_step] eq "finish"} {
  read_db $build_dir/5_route.odb
  set block [ord::get_db_block]

  fill_rows

  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
  check_antennas -report_file $report_dir/6_final_antennas.txt

  # the database and the DEF before extraction, which drops the router's patches
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

  # one set of extraction rules, read at each corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final.spef
  exit
}

# The parasitics are read before the constraints, whose port budgets take the mean clock arrival
# from them. Sign-off reads them again after the constraints, for loads set after an arrival was
# asked for; the port constraints set every load before, and a second read changed no figure.
if {[flow_step] eq "timing"} {
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set corner [lindex $corners 0]
  set mode [string range [file rootname [file tail $::env(SDC_FILE)]] 4 end]
  read_spef -corner $corner $build_dir/$stage.spef
  read_constraints
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set lines [list [format "%-5s %s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, tns %9.1f ps" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]]
  if {$mode eq "func"} {
    lappend lines {*}[clock_arrival_report $block]
  }
  save_lines $report_dir/${stage}_${mode}_$corner.txt $lines
  if {$corner eq "SS"} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_${mode}_paths.txt
  }
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_${mode}_${corner}_hold.txt
  exit
}

read_db $build_dir/$stage.odb
set lines [list "worst slack by mode and corner, each in a session of its own, extracted parasitics"]
set clock_lines [list]
foreach mode {func mbist shift} {
  foreach corner {SS FF} {
    lappend lines [lindex [load_lines $report_dir/${stage}_${mode}_$corner.txt] 0]
  }
}
foreach corner {SS FF} {
  lappend clock_lines {*}[lrange [load_lines $report_dir/${stage}_func_$corner.txt] 1 end]
}
set stage_lines [list]
if {$stage eq "7_eco"} {
  set stage_lines [concat [load_lines $report_dir/7_eco_route_lines.txt] \
    [hold_buffer_report [ord::get_db_block] hold 15.0]]
}
stage_report $stage [concat $stage_lines $lines $clock_lines] 0
