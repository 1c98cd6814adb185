source flow/config.tcl
source flow/common.tcl
set_thread_count $flow_threads

# One corner a session, so that each timing model holds its own corner's delays alone.
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set out $::env(VIEW_DIR)/$design_name
file mkdir $::env(VIEW_DIR)

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $out.$corner.spef
read_spef $out.$corner.spef

# TIMING MODEL
# The model is written from the functional constraints without the port driver, which would otherwise be
# counted into every arc. The design that uses the block sets its own.
set ::clock_tree_built 1
set model_sdc $::env(VIEW_DIR)/model.$corner.sdc
set source [open $func_sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner $out.$corner.lib

# The corner-free views come with the slow session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $out.v
    foreach mode {func shift} {
        read_sdc [set ${mode}_sdc]
        set_propagated_clock [all_clocks]
        write_sdc -map_hpins $out.$mode.sdc
    }

    # PIN ORDER
    # Each edge from its start: the south edge west to east, the west edge north to south. The sort is stable.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$x == min($x, $y)} {
            lappend pins [list west [expr {-$y}] [$bterm getName] $layer $x $y]
        } else {
            lappend pins [list south $x [$bterm getName] $layer $x $y]
        }
    }
    set order [open $out.pins.txt w]
    puts $order "# edge pin layer x_um y_um"
    foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin edge key name layer x y
        puts $order [format "%-5s %-20s %s %.3f %.3f" $edge $name $layer $x $y]
    }
    close $order
}
