source flow/config.tcl
source flow/common.tcl
source flow/reports.tcl
# The revision's settings: eco/sat_passes/settings.tcl, or those of a later functional ECO that uses this script.
source $::env(ECO_SETTINGS)
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(FLOW_OUT)

proc read_names {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_reports ${prefix}_before
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps at fast before, aiming at +%d and +%d ps" \
    $setup_slack $hold_slack $eco_repair_setup_margin $eco_repair_hold_margin]

# WHAT REPAIR MAY CHANGE
# Repair works on the new cells and on the new and changed nets alone. Every other cell and net, and every clock
# net, is dont_touch for the repair, and gets its own setting back afterwards.
set new_cells {}
foreach name [read_names $::env(ECO_ADDED)] {
    dict set new_cells $name [[[$block findInst $name] getMaster] getName]
}
set open_nets {}
foreach name [read_names $::env(ECO_NETS)] {
    dict set open_nets $name 1
}
set held_insts {}
set held_nets {}
set before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set before $name 1
    if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set nets_before {}
foreach net [$block getNets] {
    set name [$net getName]
    dict set nets_before $name 1
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" || !([string match $eco_prefix* $name] || [dict exists $open_nets $name])} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "Repair: [llength $held_insts] cells and [llength $held_nets] nets held"

# FILLERS OUT
# The legalizer takes fillers as fixed cells. They all go while repair places its cells, and each one that no
# new cell covers afterwards comes back under its own name and place.
set fillers [take_fillers $block]

# REPAIR
# Limits are repaired with the case analysis on the scan and test enables lifted, as the flow's last stage does.
# Repair neither moves cells nor places the die again, so only its own cells are legalized.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_with_case_ports -slew_margin $slew_margin
read_sdc $func_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_repair_setup_margin -skip_cell_moves -skip_placing_again -skip_remap \
    -skip_gate_cloning
repair_timing -hold -hold_margin $eco_repair_hold_margin -skip_cell_moves -skip_placing_again

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
            && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

dict for {name master} $new_cells {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts "Repair: $name resized from $master to $now"
    }
}

# ECO names
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename $eco_prefix[$inst getName]
        lappend repair_cells $inst
    }
}
foreach inst $repair_cells {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    puts "Repair: [$inst getName] ([[$inst getMaster] getName]) drives [join $loads {, }]"
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
        $net rename $eco_prefix[$net getName]
    }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
puts "Antennas: $antennas violations"

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# FILLERS BACK
set occupied {}
foreach inst [concat [lmap name [dict keys $new_cells] {$block findInst $name}] $repair_cells] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed [restore_fillers $block $fillers $occupied]
filler_placement -prefix ${eco_prefix}fill_ $filler_cells
check_placement
global_connect
puts "Repair: [llength $repair_cells] cells added, [llength $removed] fillers removed under new cells"
foreach {file names} [list ${prefix}_added.txt [lmap inst $repair_cells {$inst getName}] \
        ${prefix}_fillers_removed.txt $removed] {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells [concat TAPCELL* $filler_cells] $prefix.v
check_routed_drc ${prefix}_drc.rpt

# REPORTS
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_reports $prefix

# SHIFT MODE
# Sign-off times the shift mode too. Hold on the new scan hops is repaired in the functional mode, where the scan
# inputs are timed as well, and the shift mode's worst slacks are logged here.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
puts [format "Shift: setup %.1f ps at slow, hold %.1f ps at fast" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
