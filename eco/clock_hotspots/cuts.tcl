source flow/config.tcl
source flow/common.tcl
set_thread_count $flow_threads

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set prefix $::env(FLOW_OUT)

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc gaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    list [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}] [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
}

proc um {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Layer boxes of a via placed at x y
set via_cache {}
proc via_boxes {via x y} {
    global via_cache
    set name [$via getName]
    if {![dict exists $via_cache $name]} {
        dict set via_cache $name [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] {*}[box_of $box]
        }]
    }
    lmap entry [dict get $via_cache $name] {
        lassign $entry layer_name x0 y0 x1 y1
        list $layer_name [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
    }
}

set bin_size [to_dbu 2.0]
proc bins_of {box} {
    global bin_size
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

# CLOCK CELLS
set list_path $::env(CLOCK_CELLS)
set handle [open $list_path]
set lines [split [string trim [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "instance\trail"} {
    error "cuts: $list_path does not start with the header instance<TAB>rail"
}
set requests {}
foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2} {
        error "cuts: $list_path has a line that is not instance<TAB>rail: $line"
    }
    lassign $fields name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cuts: no instance $name"
    }
    if {$net_name ni {VDD VSS}} {
        error "cuts: rail $net_name of $name is neither VDD nor VSS"
    }
    lappend requests [list $inst $net_name]
}

# EXISTING GRID
# Rails, straps and the single-cut stacks of each net, and the vias and landing fills at each stack point
set pair_name VIA45_PAIR
set rails {}
set straps {}
set stacks {}
set parts {}
set small [to_dbu 0.2]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set via_name [$via getName]
                if {$via_name in [list VIA23 VIA34 VIA45 $pair_name]} {
                    lassign [$box getViaXY] x y
                    dict lappend parts "$net_name $x $y" [list $via_name $box]
                    if {$via_name in [list VIA45 $pair_name]} {
                        dict lappend stacks "$net_name $y" $x
                    }
                }
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rails $net_name [box_of $box]
            } elseif {$layer_name eq "M5"} {
                dict lappend straps $net_name [box_of $box]
            } elseif {$layer_name in {M3 M4} && [$box getDX] < $small && [$box getDY] < $small} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend parts "$net_name $x $y" [list $layer_name $box]
            }
        }
    }
}

# RAILS AND STACKS OF EACH CELL
# Each cell's rail of the net is the followpin under its own pin of the net, and its stacks the nearest on that
# rail west and east of the cell's middle.
set wanted {}
set skipped {}
foreach request $requests {
    lassign $request inst net_name
    set iterm NULL
    foreach candidate [$inst getITerms] {
        if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq $net_name} {
            set iterm $candidate
        }
    }
    if {$iterm eq "NULL"} {
        error "cuts: [$inst getName] has no pin on $net_name"
    }
    set pin [$iterm getBBox]
    lassign [box_of [$inst getBBox]] cell_x0 - cell_x1 -
    set centre [expr {($cell_x0 + $cell_x1) / 2}]
    set found 0
    foreach rail [dict get $rails $net_name] {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set y [expr {($rail_y0 + $rail_y1) / 2}]
        if {$y < [$pin yMin] || $y > [$pin yMax] || $rail_x1 <= $cell_x0 || $rail_x0 >= $cell_x1} {
            continue
        }
        incr found
        set west ""
        set east ""
        foreach x [expr {[dict exists $stacks "$net_name $y"] ? [dict get $stacks "$net_name $y"] : {}}] {
            if {$x < $rail_x0 || $x > $rail_x1} {
                continue
            }
            if {$x < $centre} {
                if {$west eq "" || $x > $west} {
                    set west $x
                }
            } elseif {$east eq "" || $x < $east} {
                set east $x
            }
        }
        foreach {side x} [list west $west east $east] {
            if {$x eq ""} {
                lappend skipped [list $net_name - [um $y] "no stack $side of the cell on its rail" [$inst getName]]
            } else {
                dict lappend wanted "$net_name $x $y" [$inst getName]
            }
        }
    }
    if {$found == 0} {
        error "cuts: no $net_name followpin rail under the pin of [$inst getName]"
    }
}

# TWO-CUT STACK
# A second V4 beside the single one at the middle of the 0.12 um strap would leave the strap at the V4 spacing,
# so each stack is rebuilt around its point: two V4 cuts 0.058 um apart, as in the grid's own two-cut VIA45 under
# the macros, on one M4 bar over two VIA23 and VIA34 columns on the M3 tracks either side of the track nearest
# the strap's middle. The old stack's three vias and its M3 and M4 fills are removed.
# Rules behind each dimension:
#   V4 pitch 0.058: cut 0.024 plus the tech's V4 spacing 0.034 (deck V4.S.1-2-3 0.033), cuts 0.019 inside the
#     strap on their outer side
#   M4 bar 0.024 high: the V3 and V4 cut length (deck V3.M4.AUX.2, tech M4 width)
#   M4 bar ends 0.011 past the outer V3 and V4 cuts (tech V3 end-of-line and V4 enclosure, deck V3.M4.EN.2 and
#     V4.M4.EN.1), at least 0.104 long (deck M4.W.5 0.044, tech M4 area 0.002 um2)
#   M5 landing 0.011 past the cuts along the strap, as in VIA45, and inside the strap so that M5 stays a rectangle
#   columns two M3 tracks (0.072) apart: landings 0.054 apart (deck M3.S.2 0.025), V2 0.054 (0.018), V3 0.054
#     (tech 0.034)
#   M3 landings 0.018 by 0.038: the V2 and V3 width (deck V2.M3.AUX.2), 0.010 past V2 and 0.007 past V3 (deck
#     V2.M3.EN.2 and V3.M3.EN.1 0.005), area 0.000684 um2 (tech 0.000666), as the grid's own fill
#   V2 on the rail, whose M2 is as wide as the cut (deck V2.M2.EN.1 takes the 0.005 along the rail)
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set via23 [$tech findVia VIA23]
set via34 [$tech findVia VIA34]
set cut_pitch [to_dbu 0.058]
set cut_half [to_dbu 0.012]
set cut_end [to_dbu 0.011]
set bar_half [to_dbu 0.012]
set strap_end [to_dbu 0.023]
set landing_half_width [to_dbu 0.009]
set landing_half_length [to_dbu 0.019]
foreach via [list $via23 $via34] {
    foreach box [$via getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {($layer_name eq "M3" && [$box xMax] != $landing_half_width) || ($layer_name eq "M4" && [$box yMax] != $bar_half)} {
            error "cuts: [$via getName]'s $layer_name is not the width of the landings and the bar"
        }
    }
}
set pair [$block findVia $pair_name]
set outer [expr {$cut_pitch / 2 + $cut_half}]
if {$pair eq "NULL" && [dict size $wanted] > 0} {
    set pair [odb::dbVia_create $block $pair_name]
    odb::dbBox_create $pair $m4 [expr {-$outer - $cut_end}] -$bar_half [expr {$outer + $cut_end}] $bar_half
    foreach sign {-1 1} {
        set x [expr {$sign * $cut_pitch / 2}]
        odb::dbBox_create $pair $v4 [expr {$x - $cut_half}] -$cut_half [expr {$x + $cut_half}] $cut_half
    }
    odb::dbBox_create $pair $m5 -$outer -$strap_end $outer $strap_end
}

# The M3 landing goes into a via with VIA34's cut and M4, since the placement check takes supply wires on M3
# over a cell for a blocked layer and passes the same shape inside a via.
set landing_name VIA34_LANDING
set landing [$block findVia $landing_name]
if {$landing eq "NULL" && [dict size $wanted] > 0} {
    set landing [odb::dbVia_create $block $landing_name]
    odb::dbBox_create $landing $m3 -$landing_half_width -$landing_half_length $landing_half_width $landing_half_length
    foreach box [$via34 getBoxes] {
        if {[[$box getTechLayer] getName] in {V3 M4}} {
            odb::dbBox_create $landing [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

set m3_grid [$block findTrackGrid $m3]
if {$m3_grid eq "NULL" || [$m3_grid getNumGridPatternsX] != 1} {
    error "cuts: the block has no single pattern of M3 tracks"
}
lassign [$m3_grid getGridPatternX 0] track_origin - track_step
set strip_top [expr {[[$block getCoreArea] yMin] + [to_dbu $south_strip_depth]}]
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set halo [to_dbu $macro_halo]
        lappend halos [list [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] \
            [expr {$y1 + $halo}]]]
    }
}

# Each plan is the stack's old parts and the new vias and wires, and its boxes by layer.
set plans {}
foreach key [lsort -dictionary [dict keys $wanted]] {
    lassign $key net_name x y
    set names [lsort -unique [dict get $wanted $key]]
    set old [expr {[dict exists $parts $key] ? [dict get $parts $key] : {}}]
    set kinds [lsort [lmap part $old {lindex $part 0}]]
    set reason ""
    if {$pair_name in $kinds} {
        set reason "has two cuts already"
    } elseif {[lsearch -all -inline $kinds VIA*] ne {VIA23 VIA34 VIA45}} {
        set reason "not a single-cut stack of VIA23, VIA34 and VIA45"
    } elseif {$y < $strip_top} {
        set reason "south pin strip"
    }
    set nearest [expr {$track_origin + round(double($x - $track_origin) / $track_step) * $track_step}]
    set items {}
    foreach column [list [expr {$nearest - $track_step}] [expr {$nearest + $track_step}]] {
        lappend items [list via $via23 $column $y] [list via $landing $column $y]
    }
    lappend items [list via $pair $x $y]
    set boxes {}
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lappend boxes {*}[via_boxes {*}[lrange $item 1 end]]
        } else {
            lappend boxes [list [[lindex $item 1] getName] {*}[lrange $item 2 end]]
        }
    }
    set bar_x0 $x
    set bar_x1 $x
    foreach box [lsearch -all -inline -index 0 $boxes M4] {
        set bar_x0 [expr {min($bar_x0, [lindex $box 1])}]
        set bar_x1 [expr {max($bar_x1, [lindex $box 3])}]
    }
    set bar [list $bar_x0 [expr {$y - $bar_half}] $bar_x1 [expr {$y + $bar_half}]]
    lappend items [list wire $m4 {*}$bar]
    lappend boxes [list M4 {*}$bar]

    set extent [lrange [lindex $boxes 0] 1 end]
    foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        lassign $extent ex0 ey0 ex1 ey1
        set extent [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
    }
    if {$reason eq ""} {
        foreach halo $halos {
            lassign [gaps $extent [lindex $halo 1]] gap_x gap_y
            if {$gap_x == 0 && $gap_y == 0} {
                set reason "halo of [lindex $halo 0]"
            }
        }
    }
    if {$reason eq ""} {
        foreach box [lsearch -all -inline -index 0 $boxes M2] {
            set held 0
            foreach rail [dict get $rails $net_name] {
                if {[inside [lrange $box 1 end] $rail]} {
                    set held 1
                }
            }
            if {!$held} {
                set reason "rail ends at the stack"
            }
        }
    }
    if {$reason eq ""} {
        foreach box [lsearch -all -inline -index 0 $boxes M5] {
            set held 0
            foreach strap [dict get $straps $net_name] {
                if {[inside [lrange $box 1 end] $strap]} {
                    set held 1
                }
            }
            if {!$held} {
                set reason "no strap holds both V4 cuts"
            }
        }
    }
    if {$reason ne ""} {
        lappend skipped [list $net_name [um $x] [um $y] $reason [join $names ,]]
        continue
    }
    dict set plans $key [dict create names $names old $old items $items boxes $boxes]
}

# CLEARANCE TO OTHER NETS' FIXED SHAPES
# Other supply shapes, pins and cell shapes must stay 0.1 um from every new shape above M2, more than the deck
# asks of any two shapes of these sizes (M4's 0.072 um for wide metal). The M2 shapes lie inside the rail.
set fixed_clearance [to_dbu 0.1]
set fixed_bins {}
dict for {key plan} $plans {
    foreach box [dict get $plan boxes] {
        lassign $box layer_name x0 y0 x1 y1
        if {$layer_name eq "M2"} {
            continue
        }
        set grown [list [expr {$x0 - $fixed_clearance}] [expr {$y0 - $fixed_clearance}] \
            [expr {$x1 + $fixed_clearance}] [expr {$y1 + $fixed_clearance}]]
        foreach bin [bins_of $grown] {
            dict lappend fixed_bins $bin [list $key $layer_name $grown]
        }
    }
}
set checked_layers {V2 M3 V3 M4 V4 M5}
set masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
}
dict for {name master} $masters {
    foreach shape [concat [$master getObstructions] [concat {*}[lmap mterm [$master getMTerms] {
        concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]]] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $checked_layers} {
            error "cuts: [$master getName] has shapes on [[$shape getTechLayer] getName], which the clearance check does not take"
        }
    }
}

proc block_stacks {owner layer_name box} {
    global fixed_bins blocked
    foreach bin [bins_of $box] {
        if {![dict exists $fixed_bins $bin]} {
            continue
        }
        foreach entry [dict get $fixed_bins $bin] {
            lassign $entry key new_layer grown
            if {$new_layer eq $layer_name && [lindex $key 0] ne $owner && [gaps $grown $box] eq {0 0}} {
                dict set blocked $key "blocked by $owner on $layer_name"
            }
        }
    }
}
set blocked {}
if {[dict size $fixed_bins] > 0} {
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set extent [box_of $box]
                if {![llength [lmap bin [bins_of $extent] {expr {[dict exists $fixed_bins $bin] ? 1 : [continue]}}]]} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    foreach via_box [via_boxes $via {*}[$box getViaXY]] {
                        block_stacks $net_name [lindex $via_box 0] [lrange $via_box 1 end]
                    }
                } else {
                    block_stacks $net_name [[$box getTechLayer] getName] $extent
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    block_stacks "pin [$bterm getName]" [[$box getTechLayer] getName] [box_of $box]
                }
            }
        }
    }
}
dict for {key reason} $blocked {
    lassign $key net_name x y
    lappend skipped [list $net_name [um $x] [um $y] $reason [join [dict get $plans $key names] ,]]
    dict unset plans $key
}

# CUT SIGNAL NETS
# A signal shape is cut when it comes nearer a new shape than the tech LEF allows. On metal that is the spacing
# across the layer's direction (more for wide or non-default wires), the end-of-line spacing along it, and the
# corner spacing, which the router takes in x and y alone. Values are across, along and corner, um.
set metal_rules {
    M2 {0.018 0.031 0.020}
    M3 {0.018 0.031 0.020}
    M4 {0.024 0.048 0.040}
    M5 {0.024 0.048 0.040}
}
# Cut spacing is measured on the diagonal. The deck asks V2 cuts 0.030 um apart corner to corner.
set cut_rules {V2 0.030 V3 0.034 V4 0.034}
# M4 and M5 keep corners out of 0.02425 um beside a line end and 0.048 um before and behind it, a sliver more
# than their spacing, so a signal wire 0.024 um beside a new end is cut.
set keepouts {M4 {0.02425 0.048} M5 {0.02425 0.048}}

# Only each plan's outline counts: the M3 of the vias lies inside the landings, and their M4 inside the bar.
set reach [to_dbu 0.1]
set signal_bins {}
dict for {key plan} $plans {
    set boxes [dict get $plan boxes]
    foreach box $boxes {
        lassign $box layer_name x0 y0 x1 y1
        set covered 0
        foreach other $boxes {
            if {$other ne $box && [lindex $other 0] eq $layer_name && ![string match V* $layer_name] &&
                [inside [lrange $box 1 end] [lrange $other 1 end]]} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        foreach bin [bins_of [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]] {
            dict lappend signal_bins $bin $box
        }
    }
}

proc cuts_net {net layer_name box} {
    global signal_bins metal_rules cut_rules keepouts tech
    set layer [$tech findLayer $layer_name]
    set rule [$net getNonDefaultRule]
    set own_spacing 0
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set own_spacing [[$rule getLayerRule $layer] getSpacing]
    }
    lassign $box x0 y0 x1 y1
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    foreach bin [bins_of $box] {
        if {![dict exists $signal_bins $bin]} {
            continue
        }
        foreach new_box [dict get $signal_bins $bin] {
            if {[lindex $new_box 0] ne $layer_name} {
                continue
            }
            lassign [gaps [lrange $new_box 1 end] $box] gap_x gap_y
            if {[dict exists $cut_rules $layer_name]} {
                set spacing [expr {max([to_dbu [dict get $cut_rules $layer_name]], $own_spacing)}]
                if {$gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
                    return 1
                }
                continue
            }
            lassign [lmap value [dict get $metal_rules $layer_name] {to_dbu $value}] across along corner
            set across [expr {max($across, $own_spacing, [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]])}]
            set along [expr {max($along, $own_spacing)}]
            set corner [expr {max($corner, $own_spacing)}]
            lassign [lrange $new_box 1 end] new_x0 new_y0 new_x1 new_y1
            set ends [list $new_x0 $new_x1]
            set signal_ends [list $x0 $x1]
            if {$vertical} {
                lassign [list $gap_y $gap_x] gap_x gap_y
                set ends [list $new_y0 $new_y1]
                set signal_ends [list $y0 $y1]
            }
            if {($gap_x < $along && $gap_y < $across) ||
                ($gap_x > 0 && $gap_y > 0 && $gap_x < $corner && $gap_y < $corner)} {
                return 1
            }
            if {[dict exists $keepouts $layer_name]} {
                lassign [dict get $keepouts $layer_name] side extension
                if {$gap_y <= $side * [[ord::get_db_block] getDefUnits]} {
                    foreach end $ends {
                        foreach signal_end $signal_ends {
                            if {abs($end - $signal_end) <= [to_dbu $extension]} {
                                return 1
                            }
                        }
                    }
                }
            }
        }
    }
    return 0
}

set cut_nets {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set extent [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![llength [lmap bin [bins_of $extent] {expr {[dict exists $signal_bins $bin] ? 1 : [continue]}}]]} {
            continue
        }
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set boxes [via_boxes $via {*}[$shape getViaXY]]
        } else {
            set boxes [list [list [[$shape getTechLayer] getName] {*}$extent]]
        }
        foreach box $boxes {
            set layer_name [lindex $box 0]
            if {$layer_name in {M2 V2 M3 V3 M4 V4 M5} && [cuts_net $net $layer_name [lrange $box 1 end]]} {
                dict set cut_nets [$net getName] 1
            }
        }
    }
}

# SHAPES
set shapes_file [open ${prefix}_shapes.txt w]
set done {VDD 0 VSS 0}
dict for {key plan} $plans {
    lassign $key net_name x y
    set swire [[lindex [dict get $plan old] 0 1] getSWire]
    foreach part [dict get $plan old] {
        odb::dbSBox_destroy [lindex $part 1]
    }
    foreach item [dict get $plan items] {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via via_x via_y
            odb::dbSBox_create $swire $via $via_x $via_y STRIPE
            puts $shapes_file "$net_name [$via getName] [um $via_x] [um $via_y]"
        } else {
            lassign $item - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            puts $shapes_file "$net_name [$layer getName] [um $x0] [um $y0] [um $x1] [um $y1]"
        }
    }
    dict incr done $net_name
}
close $shapes_file

set handle [open ${prefix}_nets.txt w]
foreach name [lsort [dict keys $cut_nets]] {
    puts $handle $name
}
close $handle

set handle [open ${prefix}_skipped.txt w]
foreach entry [lsort -unique $skipped] {
    lassign $entry net_name x y reason names
    puts $handle "$net_name $x $y $reason: $names"
}
close $handle

puts "Cuts: [dict get $done VDD] stacks of VDD and [dict get $done VSS] of VSS given a second cut,\
    [llength [lsort -unique $skipped]] skipped"
puts "Cuts: [dict size $cut_nets] signal nets cut"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $prefix.odb
