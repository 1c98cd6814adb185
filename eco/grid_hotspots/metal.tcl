source flow/config.tcl
source flow/common.tcl
source eco/grid_hotspots/settings.tcl
set_thread_count $flow_threads

read_corner_libraries
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set prefix $::env(FLOW_OUT)

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

# EXISTING GRID
# Straps by rail and layer, and the vias already there, keyed by layer pair and origin.
set straps {}
set vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via ne "NULL"} {
                    dict set vias "[$via getName] [$shape getViaXY]" 1
                }
            } elseif {[[$shape getTechLayer] getName] in {M7 M8 M9}} {
                dict lappend straps "$net_name [[$shape getTechLayer] getName]" [box_of $shape]
            }
        }
    }
}
foreach name [list $grid_via_m7_m8 $grid_via_m8_m9] {
    if {[$block findVia $name] eq "NULL"} {
        error "metal: the grid has no via $name to copy"
    }
}

# NEW STRAPS
set width [to_dbu $grid_strap_width]
set added {}
foreach region $grid_regions {
    lassign $region net_name x_range y_range m8 m9
    foreach centre [lindex $m8 1] {
        set x_low [to_dbu [lindex $x_range 0]]
        set x_high [to_dbu [lindex $x_range 1]]
        set y [to_dbu $centre]
        lappend added [list $net_name M8 [list $x_low [expr {$y - $width / 2}] $x_high [expr {$y + $width / 2}]]]
    }
    foreach centre [lindex $m9 1] {
        set y_low [to_dbu [lindex $y_range 0]]
        set y_high [to_dbu [lindex $y_range 1]]
        set x [to_dbu $centre]
        lappend added [list $net_name M9 [list [expr {$x - $width / 2}] $y_low [expr {$x + $width / 2}] $y_high]]
    }
}

# CLEARANCE
# A new strap must stay clear of every shape of another net on its layer, signal wires included, and of the
# blockages of the macros.
set clearance [to_dbu $grid_min_clearance]
foreach strap $added {
    lassign $strap net_name layer_name box
    foreach other {VDD VSS} {
        if {$other eq $net_name || ![dict exists $straps "$other $layer_name"]} {
            continue
        }
        foreach existing [dict get $straps "$other $layer_name"] {
            if {[overlap [grow $box $clearance] $existing]} {
                error "metal: new $net_name $layer_name strap $box comes within $grid_min_clearance um of $other at $existing"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer_name [[$obstruction getTechLayer] getName]
        foreach strap $added {
            if {[lindex $strap 1] eq $layer_name} {
                error "metal: [$inst getName] blocks $layer_name, where new straps run"
            }
        }
    }
}
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] >= [[$tech findLayer M8] getRoutingLevel]} {
    error "metal: signals route up to $max_signal_layer, where the new straps assume none above M7"
}

# SHAPES
set layer_of {}
foreach name {M7 M8 M9} {
    dict set layer_of $name [$tech findLayer $name]
}
set shapes_file [open ${prefix}_shapes.txt w]
set swire_of {}
foreach net_name {VDD VSS} {
    dict set swire_of $net_name [lindex [[$block findNet $net_name] getSWires] 0]
}
foreach strap $added {
    lassign $strap net_name layer_name box
    odb::dbSBox_create [dict get $swire_of $net_name] [dict get $layer_of $layer_name] {*}$box STRIPE
    dict lappend straps "$net_name $layer_name" $box
    puts $shapes_file [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer_name \
        {*}[lmap value $box {expr {$value / 1000.0}}]]
}

# VIAS
# One via array at each crossing of a rail's M8 with its own M7 or M9 where one of the two is new and the
# crossing lies whole inside both. Existing crossings keep their vias.
proc crossings {lower upper via_name} {
    upvar block block vias vias swire swire shapes_file shapes_file net_name net_name
    set via [$block findVia $via_name]
    set count 0
    foreach low $lower {
        lassign $low lx0 ly0 lx1 ly1
        foreach high $upper {
            lassign $high hx0 hy0 hx1 hy1
            set x0 [expr {max($lx0, $hx0)}]
            set y0 [expr {max($ly0, $hy0)}]
            set x1 [expr {min($lx1, $hx1)}]
            set y1 [expr {min($ly1, $hy1)}]
            if {$x0 >= $x1 || $y0 >= $y1} {
                continue
            }
            # a crossing of two straps takes the narrow one's width each way
            set full_x [expr {min($lx1 - $lx0, $hx1 - $hx0)}]
            set full_y [expr {min($ly1 - $ly0, $hy1 - $hy0)}]
            if {$x1 - $x0 < $full_x || $y1 - $y0 < $full_y} {
                continue
            }
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {[dict exists $vias "$via_name $x $y"]} {
                continue
            }
            odb::dbSBox_create $swire $via $x $y STRIPE
            dict set vias "$via_name $x $y" 1
            puts $shapes_file [format "%s %s %.3f %.3f" $net_name $via_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            incr count
        }
    }
    return $count
}
foreach net_name {VDD VSS} {
    set swire [dict get $swire_of $net_name]
    set new_m8 [lmap strap $added {expr {[lindex $strap 0] eq $net_name && [lindex $strap 1] eq "M8" ? [lindex $strap 2] : [continue]}}]
    set new_m9 [lmap strap $added {expr {[lindex $strap 0] eq $net_name && [lindex $strap 1] eq "M9" ? [lindex $strap 2] : [continue]}}]
    set lower_vias [crossings [dict get $straps "$net_name M7"] $new_m8 $grid_via_m7_m8]
    set upper_vias [crossings $new_m8 [dict get $straps "$net_name M9"] $grid_via_m8_m9]
    set old_m8 [lmap box [dict get $straps "$net_name M8"] {expr {$box in $new_m8 ? [continue] : $box}}]
    incr upper_vias [crossings $old_m8 $new_m9 $grid_via_m8_m9]
    puts "Metal: $net_name [llength $new_m8] M8 and [llength $new_m9] M9 straps, $lower_vias M7 to M8 and\
        $upper_vias M8 to M9 via arrays"
}
close $shapes_file

# CUT SIGNAL NETS
# Signal routing stops at M7, and every new via lands on an M7 strap of the grid, so no signal wire meets the new
# metal. The list stays for the means that reach below M8.
close [open ${prefix}_nets.txt w]

check_power_grid -net VDD
check_power_grid -net VSS
write_db $prefix.odb
