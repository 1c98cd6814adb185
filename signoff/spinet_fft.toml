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

# PORTS
# The grid and fabric budgets are the locked ones. The rest (scan and test pins) are held to the grid budget, and
# every port to the driver and load that the constraints set.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 1.0]

# COVERAGE
[[coverage.exclude]]
module = "spinet_reset_sync"
text = ["test_mode ? rst_n : stage2_q"]
reason = "the reset bypass is taken only with test_mode high, in scan shift, which no functional run enters"

[[coverage.exclude]]
module = "spinet_seq"
text = ["cmd_valid && state != IDLE"]
reason = "the fabric refuses every command while the core is busy, in BIST or finishing a start, and a table access ends in IDLE before its acknowledge, so no command reaches the sequencer outside IDLE"
