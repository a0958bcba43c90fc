include = "signoff/rre.limits.toml"
name = "rre_readback"
design = "$eco/src/design.json"
patience = 4

# the ECO of the read-back wait (DR-46) on the release 1.0 database; build holds the 1.0 flow,
# eco the patched sources, their synthesis and the ECO's stages
[vars]
build = "build/rre"
eco = "build/readback"
stage = "9_readback"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$stage.odb"
gds = "$eco/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rre_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rre_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rre_shift.sdc"]

# budgets that the specification sets beyond the locked ones
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "axi_clk_en"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "buf_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "time_base*"
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# scan chains are stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

[power]
workload = "test=workload"

# ports that the interface document fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each is always 0"

[[allow]]
what = "constant_output"
names = ["dec_desc[0]", "dec_desc[1]", "dec_desc[2]", "dec_desc[3]", "dec_desc[4]", "dec_desc[5]",
  "dec_desc[6]", "dec_desc[7]", "dec_desc[8]", "dec_desc[9]", "dec_desc[10]", "dec_desc[11]",
  "dec_desc[12]", "dec_desc[13]", "dec_desc[14]", "dec_desc[15]", "dec_desc[16]", "dec_desc[17]",
  "dec_desc[18]", "dec_desc[19]", "dec_desc[20]", "dec_desc[21]", "dec_desc[22]", "dec_desc[23]",
  "dec_desc[24]", "dec_desc[25]", "dec_desc[26]", "dec_desc[27]", "dec_desc[28]", "dec_desc[29]",
  "dec_desc[30]", "dec_desc[31]", "dec_desc[32]", "dec_desc[33]", "dec_desc[34]", "dec_desc[35]",
  "dec_desc[36]", "dec_desc[37]", "dec_desc[38]", "dec_desc[39]", "dec_desc[40]", "dec_desc[41]",
  "dec_desc[42]", "dec_desc[43]", "dec_desc[44]"]
reason = "reserved bits of the egress descriptor, zero by the interface document, section Descriptors"

[[allow]]
what = "constant_output"
names = ["sts_data[5]", "sts_data[6]", "sts_data[7]", "sts_data[10]", "sts_data[11]",
  "sts_data[12]", "sts_data[13]", "sts_data[14]", "sts_data[15]", "sts_data[16]", "sts_data[17]",
  "sts_data[18]", "sts_data[19]", "sts_data[20]", "sts_data[21]", "sts_data[22]", "sts_data[23]",
  "sts_data[24]", "sts_data[25]", "sts_data[26]", "sts_data[27]", "sts_data[28]", "sts_data[29]",
  "sts_data[30]", "sts_data[31]", "sts_data[32]", "sts_data[33]", "sts_data[34]", "sts_data[35]",
  "sts_data[36]", "sts_data[37]", "sts_data[38]", "sts_data[39]", "sts_data[40]", "sts_data[41]",
  "sts_data[42]", "sts_data[43]", "sts_data[44]", "sts_data[45]", "sts_data[46]", "sts_data[47]",
  "sts_data[48]", "sts_data[49]", "sts_data[50]", "sts_data[51]", "sts_data[52]", "sts_data[53]",
  "sts_data[54]", "sts_data[55]", "sts_data[56]", "sts_data[57]", "sts_data[58]", "sts_data[59]",
  "sts_data[60]", "sts_data[61]", "sts_data[62]", "sts_data[63]"]
reason = "status trigger bits other than the bearer and the two causes are zero by the interface document"

[[allow]]
what = "unread_input"
names = ["mac_desc[0]", "mac_desc[1]", "mac_desc[2]", "mac_desc[3]", "mac_desc[4]", "mac_desc[5]",
  "mac_desc[6]", "mac_desc[7]", "mac_desc[8]", "mac_desc[9]", "mac_desc[10]", "mac_desc[11]",
  "mac_desc[12]", "mac_desc[13]", "mac_desc[14]", "mac_desc[15]", "mac_desc[16]", "mac_desc[17]",
  "mac_desc[18]", "mac_desc[19]", "mac_desc[20]", "mac_desc[21]"]
reason = "reserved bits of the ingress descriptor, ignored by the interface document, section Descriptors"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[28]",
  "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register field uses these bits"

# The ECO keeps the released layout: only the patch's cells and any repair buffers are new. The
# patch removes and resizes no cell of the release and moves none, so no cell stands under except.
[frozen]
start = "$build/7_eco.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# Bounds from the patch, set before its run: 16 cells and 4 registers added, none removed, resized
# or moved; up to 16 repair buffers (two for each new register input and scan input and eight
# more); the nets that the patch touches (its 20 new nets, the 16 release nets that it reads,
# and up to 12 clock, scan-enable and scan nets of the 4 registers, 48 in all), up to 16 of the
# repair and 50 neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 114
