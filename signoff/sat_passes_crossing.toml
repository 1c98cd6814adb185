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
