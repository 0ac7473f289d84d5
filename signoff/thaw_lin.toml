include = ["signoff/thaw_lin.limits.toml", "signoff/thaw_lin.power.toml"]
design = "designs/thaw_lin.json"
patience = 4

# The routed slice's views. CI times the synthesised top against the placed slice's
# (-D slice_views=build/flow/abstract_placed/lin_slice).
[vars]
slice_views = "build/flow/abstract/lin_slice"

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
lef = "$slice_views/lin_slice.lef"
gds = "build/flow/results/asap7/lin_slice/base/6_final.gds"
lib = { slow = "$slice_views/lin_slice_SS.lib", fast = "$slice_views/lin_slice_FF.lib", typical = "$slice_views/lin_slice_TT.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_access.core_ack", "u_csr_port.req_hold"]
reason = "four-phase request and acknowledge between reg_clk and clk, each level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.addr_hold", "u_csr_port.wdata_hold", "u_csr_port.write_hold"]
reason = "address, data and direction are held while the request is high, and clk takes them only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_access.core_rdata"]
to = ["u_csr_port.csr_rdata"]
reason = "read data is held while the acknowledge is high, and reg_clk takes it only once the synchronised acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage_1"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches the core only through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_sync.stage_1"]
modes = ["func"]
reason = "reg_rst_n is asynchronous to reg_clk and reaches the port logic only through its two-flop synchroniser"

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
