source flow/config.tcl
source flow/common.tcl
source flow/reports.tcl
set_thread_count $flow_threads

read_corner_libraries
read_db $::env(FLOW_IN).odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# CLOCK GATES
# Each unit's gate moves to the middle of the registers it clocks, and each SRAM gate beside its macro's clock
# pin, sized to drive the pin's 25 fF with a sharp edge.
set sram_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] eq $macro_master} {
        $inst swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        set pin_box [[[lindex $loads 0] findITerm clk] getBBox]
        $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
        lappend sram_gates $inst
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [location_um $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    lappend unit_gates $inst
    puts [format "Clock gates: %s moved to (%.1f, %.1f) among its %d registers" [$inst getName] $x $y [llength $loads]]
}
puts "Clock gates: [llength $sram_gates] SRAM gates as $sram_gate_cell, [llength $unit_gates] unit gates"

# TRUNK
# clk_core runs from its west pin down the west margin and east along the middle of the logic band, so that the
# tree spreads from the middle of its registers.
set band_top $core_urx
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [lindex [location_um $inst] 1] - $macro_halo)}]
    }
}
set band_y [expr {($core_lly + $band_top) / 2}]
set band_x [expr {($core_llx + $core_urx) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_x [expr {$core_llx + $trunk_inset}]
set down [expr {$port_y - $band_y}]
set length [expr {$down + $band_x - $trunk_x}]
set stages [expr {int(ceil($length / $trunk_step))}]
set trunk_net clk_core
set trunk_insts {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$stage * $length / $stages}]
    if {$distance <= $down} {
        set point [list $trunk_x [expr {$port_y - $distance}]]
    } else {
        set point [list [expr {$trunk_x + $distance - $down}] $band_y]
    }
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $trunk_net -location $point \
        -buffer_name clk_core_trunk -net_name clk_core_trunk]
    set trunk_inst [$block findInst [get_full_name $buffer]]
    set trunk_net [[[$trunk_inst findITerm Y] getNet] getName]
    lappend trunk_insts $trunk_inst
}
puts [format "Trunk: %d buffers over %.0f um to (%.1f, %.1f)" [expr {$stages + 1}] $length $band_x $band_y]
detailed_placement
check_placement

# The tree builder would otherwise move the trunk's buffers in among the sinks.
foreach inst $trunk_insts {
    $inst setPlacementStatus LOCKED
    set_dont_touch [string map {"\\" ""} [$inst getName]]
}

# TREE
# The SRAM gates are off the clock while the register tree is built, so that the builder makes no macro tree.
foreach gate $sram_gates {
    [$gate findITerm CLK] disconnect
}
estimate_parasitics -placement
clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers -root_buf $trunk_buffer \
    -sink_clustering_size $clock_leaf_sinks
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAM gates get a separate branch of the register tree. It is tried from the output of each trunk stage
# and kept where the macros' clock arrives nearest the target time before the registers' mean.
set mean [mean_latency clk_core slow]
set target [expr {$mean - $sram_clock_early}]
set sram_net [odb::dbNet_create $block clk_core_sram]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clk_core_sram_root]
[$sram_root findITerm Y] connect $sram_net
foreach gate $sram_gates {
    [$gate findITerm CLK] connect $sram_net
}
set macro_pins [lmap gate $sram_gates {
    get_pins [string map {"\\" ""} [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }] 0] getName]]/clk
}]
proc sram_branch {stage} {
    global trunk_insts sram_root clock_buffers
    set tap [lindex $trunk_insts $stage]
    [$sram_root findITerm A] disconnect
    [$sram_root findITerm A] connect [[$tap findITerm Y] getNet]
    lassign [$tap getLocation] x y
    $sram_root setLocation $x $y
    $sram_root setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets clk_core_sram -buf_list $clock_buffers
    estimate_parasitics -placement
}
set best ""
for {set stage 0} {$stage < [llength $trunk_insts]} {incr stage} {
    sram_branch $stage
    set latencies [lmap pin $macro_pins {clock_pin_latency $pin clk_core slow}]
    set miss [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $target}]
    puts [format "SRAM clock: from trunk stage %d, %+.1f ps from the target, %.1f ps spread" $stage $miss \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
        set best [list $stage $miss]
    }
}
sram_branch [lindex $best 0]
puts [format "SRAM clock: branch from trunk stage %d" [lindex $best 0]]

# LAST CLOCK STAGES
# The cells that drive register and SRAM clock pins switch their whole load every cycle, and the tree builder
# packs them among their sinks. Free sites on each side spread their current along the rails, which the
# placements below keep.
set last_stages {}
set last_stage_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked]} {
            lappend last_stages [string map {"\\" ""} [$driver getName]]
            lappend last_stage_insts $driver
            break
        }
    }
}
set_placement_padding -instances [get_cells $last_stages] -left $clock_stage_padding -right $clock_stage_padding

# The band below the lowest M8 pair is fed along M7 alone, and the south pin strip within it along the first M5
# set alone, so the last stages that the builder drops there among the port registers move up out of it. Each
# moves by the band's depth, which keeps them spread over as many rows as before: packed onto the first row above
# the band, they shared its rails and rose 1 mV over the logic beside them.
set lowest_m8 [expr {fmod($bump_pitch / 2 - $mesh_width - $core_margin, $m8_pitch)}]
set keepout_top [to_dbu [expr {$core_lly + $lowest_m8}]]
set raised 0
foreach inst $last_stage_insts {
    lassign [$inst getLocation] x y
    if {$y < $keepout_top} {
        $inst setLocation $x [expr {$y + $keepout_top - [$core yMin]}]
        incr raised
    }
}
detailed_placement
puts "Last clock stages: [llength $last_stages] cells padded by $clock_stage_padding sites a side, $raised raised\
    above the band below the lowest M8 pair"

# CONSTRAINTS AGAIN
# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design_with_case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
# Sign-off holds the registers at the grid and fabric ports near their clock's mean arrival.
set port_offset [stage_reports $::env(FLOW_OUT)]
report_cts -out_file $::env(FLOW_OUT)_cts.rpt
if {$port_offset > $port_clock_limit} {
    error [format "cts: a port register is clocked %.1f ps from its clock's mean, over %d ps" $port_offset $port_clock_limit]
}

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
