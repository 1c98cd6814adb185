# MOVES AND CLONES
# Targets in the move and clone lists are cell centres in um. Clones keep the names given there, and every other
# cell and net that the ECO adds starts with the prefix.
set clock_eco_prefix eco_clk_
set clock_fill_prefix ${clock_eco_prefix}fill_
# Moved and cloned cells keep the free sites that the clock tree stage left beside each last stage.
set clock_move_padding $clock_stage_padding
# A cell that the legalizer puts farther than this from its target stops the stage, um
set clock_move_tolerance 2.0

# TIMING
# Worst slacks of the release 1.4 final layouts on extracted wires as finish.tcl measures them, ps: setup at the
# slow corner and hold at the fast corner. No mode may lose more than the loss below against these, so hold repair
# aims at the start's hold slack less the loss where that lies above the flow's hold margin.
set clock_start_slacks {
    1000 {func {setup 24.9 hold 9.2} shift {setup 667.1 hold 9.2}}
    1200 {func {setup 27.0 hold 8.8} shift {setup 617.9 hold 8.8}}
}
set clock_slack_loss 2.0
set clock_hold_margin $eco_hold_margin

# NAME LISTS
proc read_names {files} {
    set names {}
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            set name [string trim $line]
            if {$name ne ""} {
                lappend names $name
            }
        }
        close $handle
    }
    lsort -unique $names
}

proc write_names {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

# FULL ROWS
# Stops on any site of a row that no cell or filler covers.
proc check_rows_filled {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x [$box xMin]
        set row_spans {}
        if {[dict exists $spans [$box yMin]]} {
            set row_spans [lsort -integer -index 0 [dict get $spans [$box yMin]]]
        }
        foreach span $row_spans {
            lassign $span left right
            if {$right <= $x || $left >= [$box xMax]} {
                continue
            }
            if {$left > $x} {
                lappend gaps "[$row getName] $x-$left"
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$box xMax]} {
            lappend gaps "[$row getName] $x-[$box xMax]"
        }
    }
    if {[llength $gaps] > 0} {
        error "[llength $gaps] gaps left in the rows, first [lrange $gaps 0 4]"
    }
}

# INCREMENTAL REROUTE
# Removes the wires of the named nets, inside an incremental global route, so that the router takes each anew.
# Returns the nets that had wires.
proc destroy_wires {block names} {
    set cleared {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared $name
        }
    }
    return $cleared
}

# Nets named in a router's violation report, and the count of violations
proc drc_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names [lmap {match name} [regexp -all -inline {net:\s*(\S+)} $text] {set name}]
    list [lsort -unique $names] [regexp -all {violation type:} $text]
}

# Detailed route, and once more for the nets left with violations. Returns the nets cleared for the second pass
# and the count of violations left.
proc route_in_detail {block report} {
    global route_iterations
    detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
    lassign [drc_nets $report] failing count
    if {$count == 0} {
        return [list {} 0]
    }
    global_route -start_incremental
    set again [destroy_wires $block $failing]
    global_route -end_incremental
    puts "Route: $count violations left, [llength $again] nets with violations routed again"
    detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
    lassign [drc_nets $report] failing count
    list $again $count
}

proc check_wired {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "net $name has no wire after routing"
        }
    }
}

# WORST SLACKS
# Setup at the slow corner and hold at the fast corner, ps, in the mode of the constraints read last.
proc worst_slacks {} {
    list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

proc read_mode {mode} {
    read_sdc [set ::${mode}_sdc]
    set_propagated_clock [all_clocks]
}
