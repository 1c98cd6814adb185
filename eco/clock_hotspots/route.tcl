source flow/config.tcl
source flow/common.tcl
source eco/sat_passes/settings.tcl
source eco/clock_hotspots/place_settings.tcl
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set prefix $::env(FLOW_OUT)

# LISTED NETS
# The nets of the moved cells and clones, and those of any other list given, lose their wires and are routed
# anew. New nets have no wires yet and are routed all the same.
set names [read_names [split [string trim $::env(ECO_NETS)]]]
if {[llength $names] == 0} {
    puts "Route: no net listed"
    write_names ${prefix}_rerouted.txt {}
    write_db $prefix.odb
    exit
}
global_route -start_incremental
set cleared [destroy_wires $block $names]
global_route -end_incremental
puts "Route: [llength $names] nets listed, wires of [llength $cleared] removed"

lassign [route_in_detail $block ${prefix}_drc.rpt] again violations
check_wired $block $names
set rerouted [lsort -unique [concat $names $again]]
write_names ${prefix}_rerouted.txt $rerouted
set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
puts "Route: [llength $rerouted] nets routed anew, $violations violations, $antennas antenna violations"

write_db $prefix.odb
if {$violations > 0} {
    error "route: $violations violations left, see ${prefix}_drc.rpt"
}
