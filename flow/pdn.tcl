# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M6 starts above the south pin strip. M9 pairs run under the bump columns, and M8 pairs under the bump rows and
# at every quarter of the bump pitch between them, which keeps the drop along M7 small.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
# A second M5 set halfway between, so that each rail meets a strap of its own net within 2 um and has twice the
# via stacks down from M5. It stops at the south pin strip, where the pins take the tracks between the first set.
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset [expr {$south_strip_depth + 0.3}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
set mesh_spacing $mesh_width
set mesh_offset [expr {$bump_pitch / 2 - ($mesh_width + $mesh_spacing) / 2 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
    -offset [expr {fmod($mesh_offset, $m8_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
# Single cuts from the rails up to M5
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the V6 spacing rule and the M8 to M9 array legal in the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# MACRO GRID
# The macros' M4 rails meet the core's M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

# In the macro channels the rows stop at the macros' halo, and the straps nearest each macro edge fall just
# outside the rows, so those rails would be fed from one end only. Short straps at the rail ends feed them.
build_power_grid

# SOUTH PIN STRIP
# Along the south pins M6 and M7 stay out, so that the pins' M5 tracks reach the cells freely, and so does the
# second M5 set with the vias below it. M5 keeps its width there: a narrower piece would make the strap a stepped
# shape, which the layer's rectangle-only rule forbids.
set block [ord::get_db_block]
set strip_top [to_dbu [expr {$core_lly + $south_strip_depth}]]
set second_set {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < $strip_top} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits] - $core_llx}]
                set phase [expr {fmod($centre, $strap_pitch) / $strap_pitch}]
                if {abs($phase - 0.5) < 0.05 || $phase < 0.05 || $phase > 0.95} {
                    lappend second_set [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
}
set cut_boxes {}
set strip_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer_name [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {[$box yMin] >= $strip_top} {
                continue
            }
            if {$layer_name eq "M7"} {
                lappend cut_boxes [list $swire $box]
                continue
            }
            foreach span $second_set {
                lassign $span x_min x_max
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre >= $x_min && $centre <= $x_max} {
                    if {$layer_name eq "M5"} {
                        lappend cut_boxes [list $swire $box]
                    } elseif {([$box isVia] || $layer_name in {M3 M4}) && [$box yMax] <= $strip_top} {
                        lappend strip_vias $box
                    }
                    break
                }
            }
        }
    }
}
foreach box $strip_vias {
    odb::dbSBox_destroy $box
}
puts "Power grid: [llength $second_set] M5 straps of the second set stopped at the south pin strip, with \
    [llength $strip_vias] vias and landing shapes under them"
foreach entry $cut_boxes {
    lassign $entry swire box
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    odb::dbSBox_destroy $box
    if {$y_max > $strip_top} {
        odb::dbSBox_create $swire $layer $x_min $strip_top $x_max $y_max STRIPE
    }
}
puts "Power grid: [llength $cut_boxes] M5 and M7 straps stopped at the south pin strip"
check_power_grid -net VDD
check_power_grid -net VSS
