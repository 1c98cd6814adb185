# CROSSINGS
# core_active is a core level that rises when the core captures a request and falls in the cycle in which its
# acknowledge falls. It is read only to hold back the next request, so a late view of its fall costs a wait state
# and a late view of its rise is covered by the acknowledge, which it never falls before.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_active_q"]
reason = "a core level that is stable for at least three core cycles after each change, into its own two-flop synchronizer in u_cdc.u_sync_core_active"
