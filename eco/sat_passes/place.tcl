source flow/config.tcl
source flow/common.tcl
# The revision's settings: eco/sat_passes/settings.tcl, or those of a later functional ECO that uses this script.
source $::env(ECO_SETTINGS)
set_thread_count $flow_threads

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The netlist stage left each new cell at the mean of its connected pins.
set new_cells {}
set is_new {}
set start {}
set handle [open $::env(ECO_ADDED)]
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    lappend new_cells $inst
    dict set is_new $inst 1
    dict set start $inst [$inst getLocation]
}
close $handle

# FILLERS OUT
# The legalizer takes fillers as fixed cells, so all of them go while the new cells are legalized. Each one that
# no new cell covers afterwards comes back under its own name and place.
set fillers [take_fillers $block]

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set total 0.0
set worst 0.0
set occupied {}
foreach inst $new_cells {
    lassign [dict get $start $inst] start_x start_y
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
puts [format "Placement: %d new cells legalized, moved %.2f um on average and %.2f um at most from their start" \
    [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst]

# FILLERS BACK
set removed [restore_fillers $block $fillers $occupied]
puts "Fillers: [expr {[llength $fillers] - [llength $removed]}] put back, [llength $removed] removed under new cells"
set handle [open $::env(FLOW_OUT)_fillers_removed.txt w]
foreach name $removed {
    puts $handle $name
}
close $handle

global_connect
check_placement
write_db $::env(FLOW_OUT).odb
