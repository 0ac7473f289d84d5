include = "signoff/lin_slice.limits.toml"
design = "designs/lin_slice.json"

[files]
synth = "build/lin_slice/results/1_synth.v"
odb = "build/lin_slice/results/6_final.odb"
gds = "build/lin_slice/results/6_final.gds"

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
