# SUPPLY
# Bumps on a 50 um grid from (25, 25) um of the die, VDD where the column and row indices have an even sum and VSS
# elsewhere. Each feeds the M9 strap of its own net under its pad, at five points along the pad.
# The power and IR checks take the virus's z pass, its highest-power pass (runs/power_passes.rst). Loading the
# influence table over AHB-Lite lies outside every pass.
[power]
from_ns = "pass_z_ns"
to_ns = "pass_fused_ns"
sources.VDD = [
    ["M9", 26.6, 19.0], ["M9", 26.6, 22.0], ["M9", 26.6, 25.0], ["M9", 26.6, 28.0], ["M9", 26.6, 31.0],
    ["M9", 126.6, 19.0], ["M9", 126.6, 22.0], ["M9", 126.6, 25.0], ["M9", 126.6, 28.0], ["M9", 126.6, 31.0],
    ["M9", 226.6, 19.0], ["M9", 226.6, 22.0], ["M9", 226.6, 25.0], ["M9", 226.6, 28.0], ["M9", 226.6, 31.0],
    ["M9", 326.6, 19.0], ["M9", 326.6, 22.0], ["M9", 326.6, 25.0], ["M9", 326.6, 28.0], ["M9", 326.6, 31.0],
    ["M9", 76.6, 69.0], ["M9", 76.6, 72.0], ["M9", 76.6, 75.0], ["M9", 76.6, 78.0], ["M9", 76.6, 81.0],
    ["M9", 176.6, 69.0], ["M9", 176.6, 72.0], ["M9", 176.6, 75.0], ["M9", 176.6, 78.0], ["M9", 176.6, 81.0],
    ["M9", 276.6, 69.0], ["M9", 276.6, 72.0], ["M9", 276.6, 75.0], ["M9", 276.6, 78.0], ["M9", 276.6, 81.0],
    ["M9", 26.6, 119.0], ["M9", 26.6, 122.0], ["M9", 26.6, 125.0], ["M9", 26.6, 128.0], ["M9", 26.6, 131.0],
    ["M9", 126.6, 119.0], ["M9", 126.6, 122.0], ["M9", 126.6, 125.0], ["M9", 126.6, 128.0], ["M9", 126.6, 131.0],
    ["M9", 226.6, 119.0], ["M9", 226.6, 122.0], ["M9", 226.6, 125.0], ["M9", 226.6, 128.0], ["M9", 226.6, 131.0],
    ["M9", 326.6, 119.0], ["M9", 326.6, 122.0], ["M9", 326.6, 125.0], ["M9", 326.6, 128.0], ["M9", 326.6, 131.0],
    ["M9", 76.6, 169.0], ["M9", 76.6, 172.0], ["M9", 76.6, 175.0], ["M9", 76.6, 178.0], ["M9", 76.6, 181.0],
    ["M9", 176.6, 169.0], ["M9", 176.6, 172.0], ["M9", 176.6, 175.0], ["M9", 176.6, 178.0], ["M9", 176.6, 181.0],
    ["M9", 276.6, 169.0], ["M9", 276.6, 172.0], ["M9", 276.6, 175.0], ["M9", 276.6, 178.0], ["M9", 276.6, 181.0],
    ["M9", 26.6, 219.0], ["M9", 26.6, 222.0], ["M9", 26.6, 225.0], ["M9", 26.6, 228.0], ["M9", 26.6, 231.0],
    ["M9", 126.6, 219.0], ["M9", 126.6, 222.0], ["M9", 126.6, 225.0], ["M9", 126.6, 228.0], ["M9", 126.6, 231.0],
    ["M9", 226.6, 219.0], ["M9", 226.6, 222.0], ["M9", 226.6, 225.0], ["M9", 226.6, 228.0], ["M9", 226.6, 231.0],
    ["M9", 326.6, 219.0], ["M9", 326.6, 222.0], ["M9", 326.6, 225.0], ["M9", 326.6, 228.0], ["M9", 326.6, 231.0],
]
sources.VSS = [
    ["M9", 73.4, 19.0], ["M9", 73.4, 22.0], ["M9", 73.4, 25.0], ["M9", 73.4, 28.0], ["M9", 73.4, 31.0],
    ["M9", 173.4, 19.0], ["M9", 173.4, 22.0], ["M9", 173.4, 25.0], ["M9", 173.4, 28.0], ["M9", 173.4, 31.0],
    ["M9", 273.4, 19.0], ["M9", 273.4, 22.0], ["M9", 273.4, 25.0], ["M9", 273.4, 28.0], ["M9", 273.4, 31.0],
    ["M9", 23.4, 69.0], ["M9", 23.4, 72.0], ["M9", 23.4, 75.0], ["M9", 23.4, 78.0], ["M9", 23.4, 81.0],
    ["M9", 123.4, 69.0], ["M9", 123.4, 72.0], ["M9", 123.4, 75.0], ["M9", 123.4, 78.0], ["M9", 123.4, 81.0],
    ["M9", 223.4, 69.0], ["M9", 223.4, 72.0], ["M9", 223.4, 75.0], ["M9", 223.4, 78.0], ["M9", 223.4, 81.0],
    ["M9", 323.4, 69.0], ["M9", 323.4, 72.0], ["M9", 323.4, 75.0], ["M9", 323.4, 78.0], ["M9", 323.4, 81.0],
    ["M9", 73.4, 119.0], ["M9", 73.4, 122.0], ["M9", 73.4, 125.0], ["M9", 73.4, 128.0], ["M9", 73.4, 131.0],
    ["M9", 173.4, 119.0], ["M9", 173.4, 122.0], ["M9", 173.4, 125.0], ["M9", 173.4, 128.0], ["M9", 173.4, 131.0],
    ["M9", 273.4, 119.0], ["M9", 273.4, 122.0], ["M9", 273.4, 125.0], ["M9", 273.4, 128.0], ["M9", 273.4, 131.0],
    ["M9", 23.4, 169.0], ["M9", 23.4, 172.0], ["M9", 23.4, 175.0], ["M9", 23.4, 178.0], ["M9", 23.4, 181.0],
    ["M9", 123.4, 169.0], ["M9", 123.4, 172.0], ["M9", 123.4, 175.0], ["M9", 123.4, 178.0], ["M9", 123.4, 181.0],
    ["M9", 223.4, 169.0], ["M9", 223.4, 172.0], ["M9", 223.4, 175.0], ["M9", 223.4, 178.0], ["M9", 223.4, 181.0],
    ["M9", 323.4, 169.0], ["M9", 323.4, 172.0], ["M9", 323.4, 175.0], ["M9", 323.4, 178.0], ["M9", 323.4, 181.0],
    ["M9", 73.4, 219.0], ["M9", 73.4, 222.0], ["M9", 73.4, 225.0], ["M9", 73.4, 228.0], ["M9", 73.4, 231.0],
    ["M9", 173.4, 219.0], ["M9", 173.4, 222.0], ["M9", 173.4, 225.0], ["M9", 173.4, 228.0], ["M9", 173.4, 231.0],
    ["M9", 273.4, 219.0], ["M9", 273.4, 222.0], ["M9", 273.4, 225.0], ["M9", 273.4, 228.0], ["M9", 273.4, 231.0],
]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/spinet_fft.func.sdc"]
vars = { SPINET_GRADE = "$grade" }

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only bit 1 of the transfer type is read"

# CROSSINGS
# clk_core and clk_fabric are asynchronous. Status levels and both handshake signals cross by two-flop
# synchronizers, and the command's held data and the read data cross qualified by them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.core_rst_q", "u_seq.st_busy", "u_seq.st_bist_busy", "u_seq.st_bist_done",
    "u_seq.st_bist_fail", "u_seq.st_saturated"]
reason = "levels that are stable while they are read, each into its own two-flop synchronizer in u_cdc"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_op_q", "u_cdc.hold_addr_q", "u_cdc.hold_wdata_q", "u_cdc.hold_shift_fwd_q", "u_cdc.hold_shift_inv_q"]
to = ["u_cdc.capture_op_q", "u_cdc.capture_addr_q", "u_cdc.capture_wdata_q", "u_cdc.capture_shift_fwd_q",
    "u_cdc.capture_shift_inv_q"]
reason = "the fabric holds the command while its request is high, and the core captures it on the request from u_cdc.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ack_rdata_q"]
to = ["u_ahb.hrdata_q"]
reason = "the core holds the read data while its acknowledge is high, and the fabric takes it in the cycle in which u_cdc.u_sync_ack shows the acknowledge"

# Each reset pin asserts asynchronously into its reset synchronizer. In the netlist the functional mode's bypass
# is merged into the gate before u_cdc.fabric_rst_stage1_q, which with u_cdc.fabric_rst_q forms a second chain.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_fabric_reset_sync.stage1_q",
    "u_fabric_reset_sync.stage2_q", "u_cdc.fabric_rst_stage1_q"]
reason = "asynchronous assertion into two-flop reset synchronizers with synchronous release"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "test_mode bypasses the reset synchronizers, so scan controls the resets directly while it shifts"

# ENERGY
# The energy of one convolution at the grade's period, with the power of the window above, in nJ.
[[goal]]
figure = "conv_energy_nj"
value = "power_mw * bench_conv_cycles * period_ns / 1000"
