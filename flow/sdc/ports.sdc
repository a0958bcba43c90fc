set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# in shift the functional budgets stay, and the axi4-lite side runs on clk
if {$sdc_mode eq "shift"} {
  set at_axi_clk $at_clk
} else {
  set at_axi_clk [at_mean_arrival axi_clk]
}

# mac ingress
set_input_delay {*}$at_clk -max 470 [get_ports {mac_valid mac_desc*}]
set_input_delay {*}$at_clk -min 0 [get_ports {mac_valid mac_desc*}]
set_output_delay {*}$at_clk -max 470 [get_ports mac_ready]
set_output_delay {*}$at_clk -min 0 [get_ports mac_ready]

# deciphering egress
set_input_delay {*}$at_clk -max 590 [get_ports dec_ready]
set_input_delay {*}$at_clk -min 0 [get_ports dec_ready]
set_output_delay {*}$at_clk -max 590 [get_ports {dec_valid dec_desc*}]
set_output_delay {*}$at_clk -min 0 [get_ports {dec_valid dec_desc*}]

# buffer return
set_input_delay {*}$at_clk -max 530 [get_ports buf_ready]
set_input_delay {*}$at_clk -min 0 [get_ports buf_ready]
set_output_delay {*}$at_clk -max 530 [get_ports {buf_valid buf_handle*}]
set_output_delay {*}$at_clk -min 0 [get_ports {buf_valid buf_handle*}]

# status trigger
set_input_delay {*}$at_clk -max 530 [get_ports sts_ready]
set_input_delay {*}$at_clk -min 0 [get_ports sts_ready]
set_output_delay {*}$at_clk -max 530 [get_ports {sts_valid sts_data*}]
set_output_delay {*}$at_clk -min 0 [get_ports {sts_valid sts_data*}]

# modem time base
set_input_delay {*}$at_clk -max 420 [get_ports time_base*]
set_input_delay {*}$at_clk -min 0 [get_ports time_base*]

# axi4-lite slave
set axil_inputs [get_ports {axil_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
  axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
  axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$at_axi_clk -max 1060 $axil_inputs
set_input_delay {*}$at_axi_clk -min 0 $axil_inputs

set_output_delay {*}$at_axi_clk -max 1060 $axil_outputs
set_output_delay {*}$at_axi_clk -min 0 $axil_outputs

# In shift these inputs count from the mean clk arrival, 47 ps ahead of the gated branch at SS
# on the first routed layout, so the flow repairs their hold as if they came 60 ps early. A hold
# budget against clk itself would not serve, because the flow's two-corner session takes the
# gated branch's latency from SS at FF too and then sees a false miss of 135 ps.
# The outputs get the same 60 ps the other way, so that the paths from these inputs straight to
# the ready and valid outputs keep their hold check. Delay added there breaks their setup.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$at_axi_clk -min -60 $axil_inputs
  set_output_delay {*}$at_axi_clk -min 60 $axil_outputs
}

# clock phase strobe, which drives the gate near the clock root
set_input_delay {*}$at_clk -max 500 [get_ports axi_clk_en]
set_input_delay {*}$at_clk -min 0 [get_ports axi_clk_en]

# core reset
# mac_ready is its register ANDed with the raw rst_n, so rst_n must reach that output within the
# cycle, less its 470 ps budget and the uncertainty. 400 ps leaves about 270 ps for the port
# buffer, the AND and the wire.
set_input_delay {*}$at_clk -max 400 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]

# test ports get half of the period
set test_budget [expr {$core_period / 2}]

# memory bist
set_input_delay {*}$at_clk -max $test_budget [get_ports bist_start]
set_input_delay {*}$at_clk -min 0 [get_ports bist_start]
set_output_delay {*}$at_clk -max $test_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$at_clk -min 0 [get_ports {bist_done bist_fail}]

# mode inputs, free only in the flow
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$at_clk -max $test_budget [get_ports {test_mode bist_mode}]
  set_input_delay {*}$at_clk -min 0 [get_ports {test_mode bist_mode}]
}

# scan
if {$sdc_mode in {shift flow}} {
  set scan_inputs [get_ports {scan_en scan_in*}]
} else {
  set scan_inputs [get_ports scan_in*]
}
set_input_delay {*}$at_clk -max $test_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $test_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
