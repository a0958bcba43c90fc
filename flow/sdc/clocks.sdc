set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1176}]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# axi4-lite clock
# axi_clk_en is high in every second core cycle, which the specification requires and the
# testbench asserts, so the gate passes every second pulse of clk: edges 1, 2 and 5 give 2,352 ps,
# high for half a core cycle. In shift the gate is held open by test_mode and no clock is made here.
if {$sdc_mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_axil_clock_gate.u_icg/GCLK]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Both check factors are above one, because the timer takes the early factor for hold. The 50 ps
# hold of every macro input then counts as 55 ps.
set_timing_derate -early -cell_check 1.10 $typical_macros
set_timing_derate -late -cell_check 1.10 $typical_macros
