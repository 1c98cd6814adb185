source flow/config.tcl
source flow/common.tcl
source flow/reports.tcl
source eco/sat_passes/settings.tcl
source eco/clock_hotspots/place_settings.tcl
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set prefix $::env(FLOW_OUT)
set grade $::env(SPINET_GRADE)

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_reports ${prefix}_before
set targets {}
foreach mode {func shift} {
    if {$mode ne "func"} {
        read_mode $mode
    }
    lassign [worst_slacks] setup hold
    set start_setup [dict get $clock_start_slacks $grade $mode setup]
    set start_hold [dict get $clock_start_slacks $grade $mode hold]
    set hold_target [expr {max($clock_hold_margin, $start_hold - $clock_slack_loss)}]
    set setup_floor [expr {$start_setup - $clock_slack_loss}]
    dict set targets $mode [list $hold_target $setup_floor]
    puts [format "%s: setup %.1f ps at slow, hold %.1f ps at fast, against %.1f and %.1f at the start; hold aimed\
        at +%.1f ps" [string totitle $mode] $setup $hold $start_setup $start_hold $hold_target]
}

# ENDS THAT MISS HOLD
# Returns the nets into the ends whose hold slack at the fast corner is under the target, in the mode of the
# constraints read last.
proc hold_end_nets {target} {
    set nets {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $target -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend nets [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
    }
    lsort -unique $nets
}

set open_nets {}
dict for {mode target} $targets {
    read_mode $mode
    dict set open_nets $mode [hold_end_nets [lindex $target 0]]
    puts "[string totitle $mode]: [llength [dict get $open_nets $mode]] nets into ends under the hold target"
}
if {[llength [concat {*}[dict values $open_nets]]] == 0} {
    puts "Repair: hold met with margin in both modes, nothing added"
    write_names ${prefix}_added.txt {}
    write_names ${prefix}_rerouted.txt {}
    write_db $prefix.odb
    exit
}

# WHAT REPAIR MAY CHANGE
# Hold repair may only put buffers on the data nets into the ends that miss its target. Every cell and every
# other net is dont_touch for the repair, and gets its own setting back afterwards.
set held_insts {}
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set before [$inst getName] 1
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        dict set held_nets $net 1
    }
}

# FILLERS OUT
set fillers [take_fillers $block]

# REPAIR
# Each mode is repaired with the nets into its own failing ends open. Setup may not fall below the start's less
# the loss allowed.
global_route -start_incremental
dict for {mode target} $targets {
    set nets [dict get $open_nets $mode]
    if {[llength $nets] == 0} {
        continue
    }
    lassign $target hold_target setup_floor
    read_mode $mode
    set opened [lmap net $nets {
        expr {[dict exists $held_nets $net] && [$net getSigType] ne "CLOCK" ? $net : [continue]}
    }]
    foreach net $opened {
        $net setDoNotTouch 0
    }
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_floor -skip_cell_moves -skip_placing_again
    foreach net $opened {
        $net setDoNotTouch 1
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ECO NAMES
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename $clock_eco_prefix[$inst getName]
        lappend repair_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
        $net rename $clock_eco_prefix[$net getName]
    }
}

# REPAIRED NETS
set changed {}
set added {}
foreach inst $repair_cells {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        lappend changed [$net getName]
        if {[$iterm isOutputSignal]} {
            set loads [lmap load [$net getITerms] {
                expr {[$load isInputSignal] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : [continue]}
            }]
        }
    }
    lappend added "[$inst getName] [[$inst getMaster] getName] [join $loads { }]"
    puts "Repair: [$inst getName] ([[$inst getMaster] getName]) drives [join $loads {, }]"
}
set changed [lsort -unique $changed]
set cleared [destroy_wires $block $changed]
global_route -end_incremental
puts "Repair: [llength $repair_cells] cells added, wires of [llength $cleared] of their [llength $changed] nets removed"

# DETAILED ROUTE
lassign [route_in_detail $block ${prefix}_drc.rpt] again violations
check_wired $block $changed
set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
set rerouted [lsort -unique [concat $changed $again]]
puts "Repair: [llength $rerouted] nets routed anew, $violations violations, $antennas antenna violations"

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net [dict keys $held_nets] {
    $net setDoNotTouch 0
}

# FILLERS BACK
set occupied {}
foreach inst $repair_cells {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed [restore_fillers $block $fillers $occupied]
filler_placement -prefix $clock_fill_prefix $filler_cells
global_connect
check_placement
check_rows_filled $block
puts "Fillers: [llength $removed] removed under repair cells"

write_names ${prefix}_added.txt $added
write_names ${prefix}_fillers_removed.txt $removed
write_names ${prefix}_rerouted.txt $rerouted
write_db $prefix.odb
if {$violations > 0} {
    error "repair: $violations violations left, see ${prefix}_drc.rpt"
}
