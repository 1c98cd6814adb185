# ECO REVISION: PER-PASS SATURATION STATUS
# The revision of each grade that make eco builds from the grade's frozen final database, with -D grade=1000 (the
# default) or 1200. It shares the block's settings with the frozen revision. The grade's own file names the run,
# the patched copy's design description, the layouts and views of the revision and its goals, and its [frozen]
# table is generated from the netlist edit by make eco-frozen.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_$grade.toml",
    "signoff/sat_passes_frozen_$grade.toml"]

[vars]
grade = "1000"

# CROSSINGS
# SAT_PASSES crosses as SATURATED does. Its bits 0 to 6 are final for the whole unload before the core's busy level
# falls. Bit 7, set by the unpacker's last clamp one register stage ahead of u_seq.st_saturated, can rise two core
# cycles before busy falls (SATURATED one), and a read after BUSY falls still sees it because the fabric holds BUSY
# one fabric cycle beyond its synchronizer output. Its wire into the synchronizer is 25 to 76 ps longer than
# st_saturated's on the layouts, far less than the extra core cycle.
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.st_sat_passes"]
reason = "sticky levels that only rise during a convolution and clear at its start, each bit into its own two-flop synchronizer in u_cdc.u_sync_sat_passes"
