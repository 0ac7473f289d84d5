include = "signoff/thaw_lin.limits.toml"
design = "designs/thaw_lin.json"
patience = 4

[files]
synth = "build/flow/results/asap7/thaw_lin/base/1_2_yosys.v"
odb = "build/flow/results/asap7/thaw_lin/base/6_final.odb"
gds = "build/flow/results/asap7/thaw_lin/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thaw_lin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thaw_lin.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "lin_slice"
lef = "build/flow/abstract/lin_slice/lin_slice.lef"
gds = "build/flow/results/asap7/lin_slice/base/6_final.gds"
lib = { slow = "build/flow/abstract/lin_slice/lin_slice_SS.lib", fast = "build/flow/abstract/lin_slice/lin_slice_FF.lib", typical = "build/flow/abstract/lin_slice/lin_slice_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# PORT BUDGETS
# Scan chain ends and the shift mode's budgets, which the specification leaves to the design.
[[timing.port]]
name = "scan_in[4]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "dout_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
