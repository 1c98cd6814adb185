include = "signoff/spinet_fft.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/spinet_fft.synth.v"
def = "build/flow/final/spinet_fft.def"
gds = "build/flow/final/spinet_fft.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/spinet_fft.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spinet_fft.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
