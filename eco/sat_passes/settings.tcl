# NETLIST EDIT
# Existing registers whose next state the patch changes, with the reason. The equivalence check of the final
# netlist against the patched synthesis finds any that is missing here.
set eco_changed_registers {
    u_ahb/hrdata_q*
    "A read of index 10 (offset 0x028) is now accepted. It loads SAT_PASSES into bits 7 to 0 and zero above,
    where the register held its value before."
    u_ahb/hreadyout_q*
    "A read of index 10 now completes with no wait state, where it started the two-cycle ERROR response."
    u_ahb/hresp_q*
    "A read of index 10 now answers OKAY, where it answered ERROR. A write there is still an ERROR."
}
# Every added cell and net starts with this. The new flops keep their register names.
set eco_prefix eco_sat_
set eco_leaf_sinks $clock_leaf_sinks
# Start locations are means of the connected pins. Nets with more pins than this do not pull.
set eco_pull_pins 40
set eco_pull_passes 40

# SCAN
# The eight core bits join one core chain and the sixteen synchronizer flops the fabric chain. Both counts are
# even, so that no chain's scan output driver changes between buffer and inverter. An empty core chain means
# the one that passes nearest.
set eco_core_chain ""
set eco_fabric_chain $core_chains

# REPAIR
set eco_repair_setup_margin $eco_setup_margin
set eco_repair_hold_margin $eco_hold_margin
