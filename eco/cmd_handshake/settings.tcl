# The per-pass saturation revision's procedures, fill and repair settings, with this revision's register list,
# names and scan chains over them.
source eco/sat_passes/settings.tcl

# NETLIST EDIT
# Existing registers whose next state the patch changes, with the reason. The equivalence check of the final
# netlist against the patched synthesis finds any that is missing here.
set eco_changed_registers {
    u_cdc/req_q*
    "A request is raised only while the synchronized core_active level is low as well."
    u_cdc/hold_*
    "The held command data loads with the request, so its enable changes with it."
    u_ahb/issued_q*
    "It records that the request of the current command was raised, which now waits for core_active too."
    u_ahb/command_phase_q*
    "A command whose request is not yet up leaves its wait when the core turns out busy."
    u_ahb/hreadyout_q*
    "Such a command, and a table write whose data the core turns out busy for, get the ERROR response."
    u_ahb/hresp_q*
    "The same."
    u_ahb/bist_result_q*
    "A BIST_START clears BIST_RESULT when it completes with OKAY, where it cleared it when its data was checked."
    u_ahb/bist_done_q*
    "The same for BIST_DONE."
    u_ahb/table_in_order_q*
    "The same for the table's load order."
    u_ahb/table_loaded_q*
    "The same for TABLE_LOADED."
    u_ahb/hrdata_q[0]*
    "STATUS bits 2, 4 and 5 and BIST_RESULT are read from the next state of the four registers above, which
    reaches bits 0 to 9 of the read data."
    u_ahb/hrdata_q[1]* "The same." u_ahb/hrdata_q[2]* "The same." u_ahb/hrdata_q[3]* "The same."
    u_ahb/hrdata_q[4]* "The same." u_ahb/hrdata_q[5]* "The same." u_ahb/hrdata_q[6]* "The same."
    u_ahb/hrdata_q[7]* "The same." u_ahb/hrdata_q[8]* "The same." u_ahb/hrdata_q[9]* "The same."
}
# Every added cell and net starts with this. The new flops keep their register names.
set eco_prefix eco_cmd_

# SCAN
# The core_active flop joins the core chain that passes nearest among those that end on a buffer, which becomes
# an inverter, and the two synchronizer flops join the fabric chain.
set eco_core_chain ""
set eco_fabric_chain $core_chains
