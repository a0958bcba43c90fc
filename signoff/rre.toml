include = "signoff/rre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rre/1_synth.v"
odb = "build/rre/6_final.odb"
gds = "build/rre/6_final.gds"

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
