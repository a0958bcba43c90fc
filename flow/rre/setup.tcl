set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set flavours {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# signal routing stays on M2 to M7, M8 and M9 carry power only
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Corners, both unless the step names one. With both loaded, the timer takes the latency of the
# generated axi_clk up to its gate from SS for late and from FF for early arrivals at either
# corner, about 130 ps apart, so the steps that repair or report timing after the tree load one.
set corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour $flavours {
    foreach group {AO_@_211120 INVBUF_@_220122 OA_@_211120 SIMPLE_@_211120 SEQ_@_220123} {
      set name [string map [list @ ${flavour}VT_${corner}_nldm] $group]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name.lib
    }
  }

  # the macros have a typical view only, loaded at both corners
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# derates come first, so that those of the constraints stand where they differ
proc read_constraints {} {
  global platform_dir signal_layers clock_layers

  # on-chip variation, 10% on the macros, whose view is typical only
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $::macro_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
  read_sdc $::env(SDC_FILE)

  # the HB delay cells and the xp cells are left out as in the kit, DFFHQx4 has no scan twin
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}]

  source $platform_dir/setRC.tcl

  # the platform gives M8 and M9 no resistance, these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
