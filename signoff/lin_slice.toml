include = "signoff/lin_slice.limits.toml"
design = "designs/lin_slice.json"

[files]
synth = "build/flow/results/asap7/lin_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lin_slice/base/6_final.odb"
gds = "build/flow/results/asap7/lin_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lin_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lin_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# PORT BUDGETS
# The slice's own budgets, derived from the top's paths (see the slice's SDC).
[[timing.port]]
name = "code_*"
input_ns = [0.0, 0.15]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "coef_rdata"
output_ns = [-0.032, 0.4]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
output_ns = [-0.032, 0.1]

[[timing.port]]
name = "stat_ready"
output_ns = [-0.032, 0.4]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out"
output_ns = [-0.032, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
