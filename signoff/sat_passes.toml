# ECO REVISION: PER-PASS SATURATION STATUS
# The revision of each grade that make eco builds from the grade's frozen final database, with -D grade=1000 (the
# default) or 1200. It shares the block's settings with the frozen revision. The grade's own file names the run,
# the patched copy's design description, the layouts and views of the revision, its [frozen] table and its goals.
include = ["signoff/spinet_fft.limits.toml", "signoff/block.toml", "signoff/sat_passes_$grade.toml"]

[vars]
grade = "1000"

# CROSSINGS
# SAT_PASSES crosses as SATURATED does. Its bits 0 to 6 are final for the whole unload before the core's busy level
# falls. Bit 7, set by the unpacker's clamp, can rise one core cycle before busy falls, and a read after BUSY falls
# still sees it because the fabric holds BUSY one fabric cycle beyond its synchronizer output; its path from
# u_seq.st_sat_passes[7] into the synchronizer is no longer than u_seq.st_saturated's.
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.st_sat_passes"]
reason = "sticky levels that only rise during a convolution and clear at its start, each bit into its own two-flop synchronizer in u_cdc.u_sync_sat_passes"
