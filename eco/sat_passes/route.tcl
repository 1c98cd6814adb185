source flow/config.tcl
source flow/common.tcl
# The revision's settings: eco/sat_passes/settings.tcl, or those of a later functional ECO that uses this script.
source $::env(ECO_SETTINGS)
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set prefix $::env(FLOW_OUT)

# CHANGED NETS
# The nets whose pins the netlist stage changed lose their wires, so that the router takes each one anew. The
# new nets have none yet.
set handle [open $::env(ECO_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
global_route -start_incremental
set cleared 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: changed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental
puts "Route: wires of $cleared changed nets removed"

# DETAILED ROUTE
detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
puts "Antennas: $antennas violations"

write_db $prefix.odb
