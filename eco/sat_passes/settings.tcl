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

# ROUTED DATABASE
# Reads the stage's input database with the libraries of both corners, the functional constraints on propagated
# clocks, and the wire and routing-layer settings of the flow's routing stages.
proc read_routed_database {} {
    global func_sdc platform_dir clock_wire_layer dont_use_cells min_signal_layer max_signal_layer \
        min_clock_layer max_clock_layer route_adjustment
    read_corner_libraries
    read_db $::env(FLOW_IN).odb
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
}

# FILLERS OUT
# The legalizer takes fillers as fixed cells, so they all go while new cells are placed. Returns each one's name,
# master, location, orientation and source type, for restore_fillers.
proc take_fillers {block} {
    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getSourceType]]
        }
    }
    remove_fillers
    return $fillers
}

# FILLERS BACK
# Puts the fillers taken out before an edit back under their own names and places, except those that a span in
# occupied (a dict from a row's y to the x spans of the new cells on it) now covers. Returns the names left out.
proc restore_fillers {block fillers occupied} {
    set db [ord::get_db]
    set removed {}
    set masters {}
    foreach filler $fillers {
        lassign $filler name master_name x y orient source
        if {![dict exists $masters $master_name]} {
            dict set masters $master_name [$db findMaster $master_name]
        }
        set master [dict get $masters $master_name]
        set right [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType $source
    }
    return $removed
}
