set block [ord::get_db_block]

# SOUTH EDGE
# The grid ports follow the neighbour's order, spread evenly and kept off the M5 straps across the pin strip.
set south_order {}
set order_handle [open $pin_order_file]
foreach line [split [read $order_handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south_order $line
    }
}
close $order_handle

set strap_edges {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $south_pin_layer && [$box yMin] < [to_dbu [expr {$core_lly + $south_strip_depth}]]} {
                lappend strap_edges [list [$box xMin] [$box xMax]]
            }
        }
    }
}

set layer [[ord::get_db_tech] findLayer $south_pin_layer]
set track_grid [$block findTrackGrid $layer]
set tracks [$track_grid getGridX]
set clearance [to_dbu $south_pin_clearance]
set free_tracks {}
foreach track $tracks {
    if {$track < [to_dbu $core_llx] || $track > [to_dbu $core_urx]} {
        continue
    }
    set blocked 0
    foreach edge $strap_edges {
        if {$track > [lindex $edge 0] - $clearance && $track < [lindex $edge 1] + $clearance} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free_tracks $track
    }
}
set pin_count [llength $south_order]
set step [expr {double([llength $free_tracks] - 1) / ($pin_count - 1)}]
for {set index 0} {$index < $pin_count} {incr index} {
    set track [lindex $free_tracks [expr {round($index * $step)}]]
    place_pin -pin_name [lindex $south_order $index] -layer $south_pin_layer \
        -location [list [expr {double($track) / $dbu}] 0] -force_to_die_boundary
}
puts "Pins: $pin_count on the south edge, [llength $free_tracks] free $south_pin_layer tracks"

# WEST EDGE
set west_order {}
foreach pattern $west_pins {
    foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        if {[string match $pattern $bterm] && [lsearch -exact $west_order $bterm] < 0} {
            lappend west_order $bterm
        }
    }
}
set unplanned [expr {[llength [$block getBTerms]] - $pin_count - [llength $west_order]}]
foreach net_name {VDD VSS} {
    if {[$block findBTerm $net_name] ne "NULL"} {
        incr unplanned -1
    }
}
if {$unplanned != 0} {
    error "pins: $unplanned ports are on neither edge"
}
set layer [[ord::get_db_tech] findLayer $west_pin_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set usable {}
foreach track $tracks {
    if {$track > [to_dbu [expr {$core_lly + $south_strip_depth}]] && $track < [to_dbu [expr {$core_ury - $core_margin}]]} {
        lappend usable $track
    }
}
set step [expr {double([llength $usable] - 1) / ([llength $west_order] - 1)}]
for {set index 0} {$index < [llength $west_order]} {incr index} {
    set track [lindex $usable end-[expr {round($index * $step)}]]
    place_pin -pin_name [lindex $west_order $index] -layer $west_pin_layer \
        -location [list 0 [expr {double($track) / $dbu}]] -force_to_die_boundary
}
puts "Pins: [llength $west_order] on the west edge, north to south"
