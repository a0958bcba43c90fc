set db_file $::env(TIMING_DB)
set spef_file $::env(TIMING_SPEF)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out_dir $::env(TIMING_OUT)
set lib_dir $::env(LIB_DIR)
set sdc_file flow/sdc/rre_$mode.sdc

foreach file [list $db_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    error "no file at $file"
  }
}
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

# The kit's clock gate passes the rising edge on an arc without a condition only. OpenSTA turns
# such an arc off once a conditioned arc between the same pins is true, which SE held at 1 does
# in shift, and the 92 flops behind the gate are left unclocked. A copy of each sequential view
# without the condition of the falling arc is read instead.
set liberty_dir [file join $out_dir liberty_${mode}_$corner]
file mkdir $liberty_dir
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SEQ_@_220123 SIMPLE_@_211120} {
    set name asap7sc7p5t_[string map [list @ ${flavour}_${corner}_nldm] $group].lib
    set library $lib_dir/$name
    if {[string match SEQ* $group]} {
      set file [open $library]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "no conditioned clock gate arc in $library"
      }
      set library $liberty_dir/$name
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
set_cmd_units -time ps

read_db $db_file

# the port budgets take the mean clock arrival, so the parasitics come before the constraints
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
