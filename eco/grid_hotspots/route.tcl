source flow/config.tcl
source flow/common.tcl
source eco/sat_passes/settings.tcl
source eco/grid_hotspots/settings.tcl
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set prefix $::env(FLOW_OUT)

# CUT NETS
# The signal nets that the new supply shapes cut lose their wires and are routed again. With none cut, the
# database passes through unchanged.
set handle [open $::env(GRID_NETS)]
set cut [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
close $handle
if {[llength $cut] == 0} {
    puts "Route: no signal net cut by the new metal"
    write_db $prefix.odb
    exit
}

proc clear_wires {block names} {
    global_route -start_incremental
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route: cut net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    global_route -end_incremental
    return $cleared
}
puts "Route: wires of [clear_wires $block $cut] cut nets removed"
detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $route_iterations -verbose 1

# SECOND PASS
# Nets that the router leaves with violations are cleared and routed once more.
set handle [open ${prefix}_drc.rpt]
set report [read $handle]
close $handle
set failing [lsort -unique [regexp -all -inline {net:\s*(\S+)} $report]]
set failing [lsort -unique [lmap {match name} $failing {set name}]]
if {[llength $failing] > 0} {
    puts "Route: [clear_wires $block $failing] nets with violations routed again"
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
puts "Antennas: $antennas violations"
write_db $prefix.odb
