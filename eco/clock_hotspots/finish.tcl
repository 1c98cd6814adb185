source flow/config.tcl
source flow/common.tcl
source flow/reports.tcl
source eco/sat_passes/settings.tcl
source eco/clock_hotspots/place_settings.tcl
set_thread_count $flow_threads

read_routed_database
set block [ord::get_db_block]
set prefix $::env(FLOW_OUT)

# FINAL DATABASE
write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells [concat TAPCELL* $filler_cells] $prefix.v
check_placement
check_rows_filled $block
check_routed_drc ${prefix}_drc.rpt
set violations [lindex [drc_nets ${prefix}_drc.rpt] 1]
puts "Finish: $violations routing violations"

# CHANGED CELLS
# Cells are compared by name with the DEF of the ECO's start, as the frozen check of sign-off compares them.
# Fillers are counted apart, since sign-off counts none.
proc is_filler {master_name} {
    foreach pattern $::filler_cells {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set start {}
set start_fillers {}
set handle [open $::env(ECO_START).def]
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        break
    }
}
while {[gets $handle line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line \
            -> name master x y orient]} {
        continue
    }
    if {[is_filler $master]} {
        dict set start_fillers $name 1
    } else {
        dict set start $name [list $master $x $y [dict get $def_orients $orient]]
    }
}
close $handle
if {[dict size $start] == 0} {
    error "finish: no cells read from $::env(ECO_START).def"
}

set moved {}
set added {}
set resized {}
set fillers_kept 0
set fillers_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_filler $master]} {
        if {[dict exists $start_fillers $name]} {
            incr fillers_kept
        } else {
            incr fillers_added
        }
        continue
    }
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] start_master x y orient
    if {$start_master ne $master} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
    dict unset start $name
}
set removed [dict keys $start]
puts [format "Finish: %d cells moved, %d added, %d removed, %d resized; fillers %d added, %d removed" \
    [llength $moved] [llength $added] [llength $removed] [llength $resized] $fillers_added \
    [expr {[dict size $start_fillers] - $fillers_kept}]]
write_names ${prefix}_moved.txt $moved
write_names ${prefix}_added.txt $added
write_names ${prefix}_removed.txt $removed

# Only clock buffers and gates may move, and no cell may change size or go.
foreach name $moved {
    set output ""
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} {
        error "finish: $name moved and drives no clock net"
    }
}
if {[llength $resized] > 0 || [llength $removed] > 0} {
    error "finish: cells resized ([join $resized {, }]) or removed ([join $removed {, }])"
}

# TIMING ON THE EXTRACTED WIRES
# Both modes, setup and hold at the slow and fast corners. Setup at slow and hold at fast may lose no more than
# the loss allowed against the start.
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_reports $prefix
set timing [open ${prefix}_modes.rpt w]
set losses {}
foreach mode {func shift} {
    if {$mode ne "func"} {
        read_mode $mode
    }
    set line [string totitle $mode]:
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        append line [format " setup %.1f ps and hold %.1f ps at %s," $setup $hold $corner]
        puts $timing [format "%s %s setup_ps %.1f hold_ps %.1f" $mode $corner $setup $hold]
        set check [dict get {slow setup fast hold} $corner]
        set start_slack [dict get $clock_start_slacks $::env(SPINET_GRADE) $mode $check]
        if {[set $check] < $start_slack - $clock_slack_loss} {
            lappend losses [format "%s %s %.1f ps at %s against %.1f" $mode $check [set $check] $corner $start_slack]
        }
    }
    puts [string trimright $line ,]
}
close $timing

if {$violations > 0} {
    error "finish: $violations routing violations, see ${prefix}_drc.rpt"
}
if {[llength $losses] > 0} {
    error "finish: slack lost over $clock_slack_loss ps: [join $losses {; }]"
}
