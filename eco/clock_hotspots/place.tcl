source flow/config.tcl
source flow/common.tcl
source eco/sat_passes/settings.tcl
source eco/clock_hotspots/place_settings.tcl
set_thread_count $flow_threads

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]

# ENTRIES AND TARGETS
proc read_table {file header} {
    set handle [open $file]
    set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] #*]
    close $handle
    if {[string trim [lindex $lines 0]] ne [join $header \t]} {
        error "place: $file does not start with the header [join $header <TAB>]"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "place: $file has a line of [llength $fields] fields: $line"
        }
        lappend rows $fields
    }
    return $rows
}

# Names may be given as the timer prints them, without the escapes of the flat names.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    return $inst
}

proc clock_output {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "place: $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
        error "place: $name ($master) is not a clock buffer or gate"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                error "place: $name does not drive a clock net"
            }
            return $iterm
        }
    }
    error "place: $name has no output"
}

proc centre_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Puts a cell's centre at a target in um, which must leave the whole cell inside the core.
proc place_at_target {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set left [expr {[to_dbu $x] - [$master getWidth] / 2}]
    set bottom [expr {[to_dbu $y] - [$master getHeight] / 2}]
    if {$left < [$core xMin] || $bottom < [$core yMin] || $left + [$master getWidth] > [$core xMax] \
            || $bottom + [$master getHeight] > [$core yMax]} {
        error "place: target ($x, $y) of [$inst getName] lies outside the core"
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# MOVE AND CLONE LISTS
set moves [read_table $::env(CLOCK_MOVES) {instance x y}]
set clones [read_table $::env(CLOCK_CLONES) {instance clone x y sinks}]
set targets {}
set start {}
foreach move $moves {
    lassign $move name x y
    set inst [[clock_output $name] getInst]
    if {[dict exists $targets $inst]} {
        error "place: $name is listed twice"
    }
    dict set targets $inst [list $x $y]
    dict set start $inst [centre_um $inst]
}

# CLONES
# The clone takes every input net of its instance, and the sinks listed move to a new net of the clone's name.
set added {}
set cloned {}
foreach entry $clones {
    lassign $entry name clone_name x y sinks
    set output [clock_output $name]
    set inst [$output getInst]
    set net [$output getNet]
    if {[$block findInst $clone_name] ne "NULL" || [$block findNet $clone_name] ne "NULL"} {
        error "place: clone $clone_name is already in the database"
    }
    set on_net {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set on_net [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm
        }
    }
    set moving {}
    foreach sink [split [string trim $sinks]] {
        if {$sink eq ""} {
            continue
        }
        set key [string map {\\ ""} $sink]
        if {![dict exists $on_net $key]} {
            error "place: sink $sink is not on the output net [$net getName] of $name"
        }
        lappend moving [dict get $on_net $key]
        dict unset on_net $key
    }
    if {[llength $moving] == 0 || [dict size $on_net] == 0} {
        error "place: the clone of $name must take some of its sinks and leave it some"
    }

    set master [$inst getMaster]
    set clone [odb::dbInst_create $block $master $clone_name]
    $clone setSourceType [$inst getSourceType]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone]
    $clone_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $clone_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $clone_net
    }
    place_at_target $clone $x $y
    dict set targets $clone [list $x $y]
    lappend added $clone
    lappend cloned $inst
    puts "Clone: $clone_name of $name drives [llength $moving] sinks, $name keeps [dict size $on_net]"
}
dict for {inst target} $targets {
    if {[dict exists $start $inst]} {
        place_at_target $inst {*}$target
    }
}
if {[dict size $targets] == 0} {
    puts "Place: no cell moved or cloned"
}

# FILLERS OUT
set fillers [take_fillers $block]

# LEGALIZATION
# Only the moved cells and the clones are free. They get the padding of the clock tree's last stages, so that
# they land with free sites on either side as before.
set free_cells [lmap inst [dict keys $targets] {string map {\\ ""} [$inst getName]}]
if {[llength $free_cells] > 0} {
    set_placement_padding -instances [get_cells $free_cells] -left $clock_move_padding -right $clock_move_padding
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[llength $free_cells] > 0} {
    set_placement_padding -instances [get_cells $free_cells] -left 0 -right 0
}

set changed [list [join {cell kind old_x old_y new_x new_y} \t]]
set occupied {}
set far {}
dict for {inst target} $targets {
    lassign $target target_x target_y
    lassign [centre_um $inst] x y
    set miss [expr {hypot($x - $target_x, $y - $target_y)}]
    if {[dict exists $start $inst]} {
        lassign [dict get $start $inst] old_x old_y
        set kind moved
        set old [format "%.3f\t%.3f" $old_x $old_y]
        set travel [format ", %.2f um from its old place" [expr {hypot($x - $old_x, $y - $old_y)}]]
    } else {
        set kind added
        set old "-\t-"
        set travel ""
    }
    puts [format "Place: %s %s to (%.3f, %.3f), %.2f um from its target (%s, %s)%s" [$inst getName] $kind $x $y \
        $miss $target_x $target_y $travel]
    if {$miss > $clock_move_tolerance} {
        lappend far [$inst getName]
    }
    lappend changed [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] $kind $old $x $y]
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
if {[llength $far] > 0} {
    error "place: [join $far {, }] landed over $clock_move_tolerance um from the target"
}

# FILLERS BACK
# Fillers come back where no moved cell or clone now stands, and new ones fill the sites that the moved cells
# left and any piece of a site row too short for the old fillers.
set removed [restore_fillers $block $fillers $occupied]
filler_placement -prefix $clock_fill_prefix $filler_cells
set old_fillers {}
foreach filler $fillers {
    dict set old_fillers [lindex $filler 0] 1
}
set new_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![dict exists $old_fillers [$inst getName]]} {
        lappend new_fillers [$inst getName]
    }
}
puts "Fillers: [llength $removed] removed under moved cells and clones, [llength $new_fillers] added"
write_names $::env(FLOW_OUT)_fillers_removed.txt $removed
write_names $::env(FLOW_OUT)_fillers_added.txt $new_fillers

global_connect
check_placement
check_rows_filled $block

# CHANGE LISTS
write_names $::env(FLOW_OUT)_changed.txt $changed
set nets {}
foreach inst [concat [dict keys $targets] $cloned] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
}
set nets [lsort -unique $nets]
write_names $::env(FLOW_OUT)_nets.txt $nets
puts "Place: [llength $moves] cells moved, [llength $added] added, [llength $nets] nets to route again"

write_db $::env(FLOW_OUT).odb
