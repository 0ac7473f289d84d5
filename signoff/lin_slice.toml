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

# The register block keeps both step sizes in ranges whose shift counts (W-16-mu_offset and
# W-3-mu_slope) fit four bits, so the slice takes the low four bits of their difference and
# never reads bit 4. The top's port stays five bits wide, as the register map gives it.
[[allow]]
what = "unread_input"
names = ["ctl_mu_offset[4]", "ctl_mu_slope[4]"]
reason = "shift counts are formed from the low four bits; the register block bounds both step sizes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# PORT BUDGETS
# The slice's own budgets, measured on the placed top (see the slice's SDC).
[[timing.port]]
name = "code_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "coef_rdata"
output_ns = [-0.032, 0.6]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "out_error"
output_ns = [-0.032, 0.8]

[[timing.port]]
name = "out_window"
output_ns = [-0.032, 0.3]

[[timing.port]]
name = "out_*"
output_ns = [-0.032, 0.2]

[[timing.port]]
name = "stat_ready"
output_ns = [-0.032, 0.6]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out"
output_ns = [-0.032, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
