source flow/config.tcl
source flow/common.tcl
# The revision's settings: eco/sat_passes/settings.tcl, or those of a later functional ECO that uses this script.
source $::env(ECO_SETTINGS)
set_thread_count $flow_threads

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(FLOW_OUT)

proc plain {name} {
    string map {"\\" ""} $name
}

# The database escapes the hierarchy separator and bus brackets in its flat names.
proc odb_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc eco_net_name {net} {
    return $::eco_prefix[string map {[ _ ] ""} [string trim $net _]]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets whose pins change are routed again, so each one is noted as it is touched.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set original_nets {}
foreach net [$block getNets] {
    dict set original_nets [$net getName] 1
}

# CONES OF THE PATCHED NETLIST
set registers_file ${prefix}_registers.txt
set handle [open $registers_file w]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        puts $handle [plain [$inst getName]]
    }
}
close $handle

set cone_file ${prefix}_cones.txt
set lef_args {}
foreach lef [concat $cell_lefs [list $macro_lef]] {
    lappend lef_args --lef $lef
}
set patterns [lmap {pattern reason} $eco_changed_registers {set pattern}]
exec python3 scripts/eco_cones.py $::env(ECO_NETLIST) {*}$lef_args --frozen $registers_file --changed {*}$patterns \
    --out $cone_file >@ stdout 2>@ stderr

set new_registers {}
set changed_registers {}
set gates {}
set boundaries {}
set handle [open $cone_file]
foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        register {
            lassign $words - name master status clock d qn
            if {$status eq "new"} {
                lappend new_registers [list $name $master $clock $d $qn]
            } else {
                lappend changed_registers [list $name $d]
            }
        }
        gate {
            dict set gates [lindex $words 1] [lrange $words 2 end]
        }
        boundary {
            dict set boundaries [lindex $words 1] [lrange $words 2 end]
        }
    }
}
close $handle

# NEW FLOPS
# Each new register becomes the scan twin of its master under the RTL's register name.
set added {}
set new_flops {}
foreach entry $new_registers {
    lassign $entry name master clock d qn
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "netlist: $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [odb_name $name]]
    set net [odb::dbNet_create $block [eco_net_name $qn]]
    connect [$inst findITerm QN] $net
    lappend added $inst
    lappend new_flops [list $inst $clock]
}

# NETS OF THE CONES
# A boundary is a register's QN, a macro pin, or an input port, taken after its port buffer.
set net_map {}
dict for {net boundary} $boundaries {
    set fields [lassign $boundary kind]
    switch -- $kind {
        register -
        macro {
            lassign $fields name pin
            set inst [$block findInst [odb_name $name]]
            if {$inst eq "NULL"} {
                error "netlist: boundary $name is not in the database"
            }
            set mapped [[$inst findITerm $pin] getNet]
        }
        port {
            set mapped [[$block findBTerm [lindex $fields 0]] getNet]
            set loads [lmap iterm [$mapped getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set mapped [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
    }
    if {$mapped eq "NULL"} {
        error "netlist: boundary $net ($boundary) has no net in the database"
    }
    dict set net_map $net $mapped
}

proc net_of {net} {
    global net_map block
    if {![dict exists $net_map $net]} {
        dict set net_map $net [odb::dbNet_create $block [eco_net_name $net]]
    }
    dict get $net_map $net
}

# GATES
dict for {name cell} $gates {
    set pins [lassign $cell master]
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix[string trim $name _]]
    foreach {pin net} $pins {
        connect [$inst findITerm $pin] [net_of $net]
    }
    lappend added $inst
}

foreach entry $new_registers {
    lassign $entry name master clock d qn
    connect [[$block findInst [odb_name $name]] findITerm D] [net_of $d]
}

# CHANGED REGISTERS
set released {}
foreach entry $changed_registers {
    lassign $entry name d
    set iterm [[$block findInst [odb_name $name]] findITerm D]
    lappend released [$iterm getNet]
    connect $iterm [net_of $d]
}

# DEAD LOGIC
set removed {}
set pending [lsort -unique [lmap net $released {$net getName}]]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set master_name [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} $master_name]} {
            continue
        }
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                lappend pending [[$iterm getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
# START LOCATIONS
# Each net pulls a new cell towards the mean of its other pins, pass after pass, while the unchanged cells stay.
# A synchronizer's first stage follows its second alone. That keeps the pair together on the fabric side and
# leaves the long wire to the crossing, which has its maximum delay.
proc settle {cells} {
    global location eco_pull_pins eco_pull_passes synchronizer_first_stage
    set pulls {}
    foreach inst $cells {
        set nets {}
        set first_stage [string match $synchronizer_first_stage [plain [$inst getName]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SI SE} || [llength [$net getITerms]] > $eco_pull_pins
                    || ($first_stage && [$iterm isInputSignal])} {
                continue
            }
            set fixed_x 0.0
            set fixed_y 0.0
            set count 0
            set movable {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [[$other getMTerm] getName] in {SI SE}} {
                    continue
                }
                if {[$other isInputSignal] && [string match $synchronizer_first_stage [plain [$other_inst getName]]]} {
                    continue
                }
                incr count
                if {$other_inst in $cells} {
                    lappend movable $other_inst
                } else {
                    lassign [center $other_inst] x y
                    set fixed_x [expr {$fixed_x + $x}]
                    set fixed_y [expr {$fixed_y + $y}]
                }
            }
            if {$count} {
                lappend nets [list $fixed_x $fixed_y $count $movable]
            }
        }
        dict set pulls $inst $nets
    }
    for {set pass 0} {$pass < $eco_pull_passes} {incr pass} {
        foreach inst $cells {
            set nets [dict get $pulls $inst]
            if {[llength $nets] == 0} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach pull $nets {
                lassign $pull x y count movable
                foreach other $movable {
                    lassign [dict get $location $other] other_x other_y
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                }
                set sum_x [expr {$sum_x + $x / $count}]
                set sum_y [expr {$sum_y + $y / $count}]
            }
            dict set location $inst [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
        }
    }
    foreach inst $cells {
        lassign [dict get $location $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
}

# First guess
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ni $added} {
                lassign [center [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
}
set location {}
foreach inst $added {
    dict set location $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
settle $added

# CLOCK LEAVES
# A leaf qualifies for a new flop when it is traced through buffers and inverters alone to the flop's clock
# port. Lane 0's gated clock has leaves right beside the sequencer, and a sticky bit on one would miss its clear.
proc leaf_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked]} {
            incr sinks
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
    }
    set driver [driver_of $net]
    if {$registers == 0 || $driver eq "NULL"} {
        continue
    }
    set source [leaf_source $net]
    if {$source ne ""} {
        dict lappend leaves $source [list $net [center $driver] $sinks]
    }
}

set leaf_load {}
set leaf_choices {}
foreach entry $new_flops {
    lassign $entry inst clock
    set here [dict get $location $inst]
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net point sinks
        set name [$net getName]
        set load [expr {$sinks + ([dict exists $leaf_load $name] ? [dict get $leaf_load $name] : 0)}]
        if {$load >= $eco_leaf_sinks} {
            continue
        }
        set gap [distance $here $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap $load]
        }
    }
    if {$best eq ""} {
        error "netlist: no $clock leaf has room for [$inst getName]"
    }
    lassign $best net gap load
    connect [$inst findITerm CLK] $net
    dict incr leaf_load [$net getName]
    lappend leaf_choices [list $inst $net [expr {$load + 1}]]
}

# The flops now also follow their leaves, and the logic follows the flops.
settle $added
foreach choice $leaf_choices {
    lassign $choice inst net sinks
    set gap [distance [dict get $location $inst] [center [driver_of $net]]]
    puts [format "Clock: %s on %s, %.1f um from its driver, %d sinks" [plain [$inst getName]] [$net getName] \
        [expr {$gap / double([$block getDefUnits])}] $sinks]
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest scan flop. The enable tree has inverters, so the net
# is traced back to scan_en.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $added} {
        lappend scan_flops [list $inst [center $inst]]
    }
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set here [dict get $location $inst]
    set nearest ""
    foreach candidate $scan_flops {
        set gap [distance $here [lindex $candidate 1]]
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list [lindex $candidate 0] $gap]
        }
    }
    set net [[[lindex $nearest 0] findITerm SE] getNet]
    set trace $net
    set inversions 0
    while {[llength [$trace getBTerms]] == 0} {
        set driver [driver_of $trace]
        if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getMaster] getName]]} {
            error "netlist: scan enable net [$net getName] does not come from scan_en"
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set trace [[$driver findITerm A] getNet]
    }
    if {[[lindex [$trace getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
        error "netlist: scan enable net [$net getName] is not scan_en"
    }
    connect [$inst findITerm SE] $net
}

# SCAN CHAINS
# Each new flop goes into the link of its chain where it adds the least wire, never after the last flop, so
# that every chain keeps its last flop and scan output driver.
set chain_ports {}
set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] chain port_in port_out position polarity flop
    dict set chain_ports $chain [list $port_in $port_out]
    set inst [$block findInst [odb_name $flop]]
    if {$inst eq "NULL"} {
        error "netlist: chain $chain flop $flop is not in the database"
    }
    dict lappend chains $chain $inst
}
close $handle

proc point_of {item} {
    global location block
    if {[dict exists $location $item]} {
        return [dict get $location $item]
    }
    if {[string match *dbBTerm $item]} {
        set box [[lindex [$item getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    center $item
}

# Returns the chain with the flops inserted and the wire that they add.
proc insert_flops {chain port flops} {
    set total 0
    foreach inst $flops {
        set here [point_of $inst]
        set best ""
        set previous [point_of $port]
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set next [point_of [lindex $chain $index]]
            if {$index > 0} {
                set previous [point_of [lindex $chain [expr {$index - 1}]]]
            }
            set cost [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $index $cost]
            }
        }
        set chain [linsert $chain [lindex $best 0] $inst]
        set total [expr {$total + [lindex $best 1]}]
    }
    list $chain $total
}

set core_flops {}
set fabric_flops {}
foreach entry $new_flops {
    lassign $entry inst clock
    if {$clock eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend fabric_flops $inst
    }
}
# Every scan flop inverts, and each chain passes its input through uninverted because the buffers and inverters
# between its last flop and its scan output make up for its length. A chain that takes an odd number of new flops
# has one of those buffers, whose output goes on along the path alone, swapped for the inverter of the same drive
# and threshold, which fits in the buffer's place. Only a chain with such a buffer can take them.
proc swappable_buffer {chain} {
    global block db chain_ports
    set net [[$block findBTerm [lindex [dict get $chain_ports $chain] 1]] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getMaster] getName]]} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[regsub {^BUF} $master INV inverter] && [llength $loads] + [llength [$net getBTerms]] == 1} {
            set inverter_master [$db findMaster $inverter]
            if {$inverter_master ne "NULL" && [$inverter_master getWidth] <= [[$driver getMaster] getWidth]} {
                return [list $driver $inverter_master]
            }
        }
        set net [[$driver findITerm A] getNet]
    }
}

set candidates $eco_core_chain
if {$candidates eq ""} {
    set candidates [lsearch -all -inline -not [dict keys $chains] $eco_fabric_chain]
}
if {[llength $core_flops] % 2} {
    set candidates [lmap chain $candidates {expr {[swappable_buffer $chain] ne "" ? $chain : [continue]}}]
    if {$candidates eq ""} {
        error "netlist: [llength $core_flops] new core flops, and no candidate chain has a buffer to swap"
    }
}
set best ""
foreach chain $candidates {
    set port [$block findBTerm [lindex [dict get $chain_ports $chain] 0]]
    lassign [insert_flops [dict get $chains $chain] $port $core_flops] order cost
    if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $chain $order $cost]
    }
}
set insertions [dict create [lindex $best 0] [lindex $best 1]]
puts [format "Scan: chain %s passes nearest the core flops, %.1f um of added wire" [lindex $best 0] \
    [expr {[lindex $best 2] / double([$block getDefUnits])}]]
set port [$block findBTerm [lindex [dict get $chain_ports $eco_fabric_chain] 0]]
dict set insertions $eco_fabric_chain [lindex [insert_flops [dict get $chains $eco_fabric_chain] $port $fabric_flops] 0]

set resized {}
dict for {chain order} $insertions {
    set count [llength [lmap inst $order {expr {$inst in $added ? 1 : [continue]}}]]
    if {$count % 2 == 0} {
        continue
    }
    set swap [swappable_buffer $chain]
    if {$swap eq ""} {
        error "netlist: chain $chain takes $count new flops but has no buffer to swap"
    }
    lassign $swap driver inverter_master
    set master [[$driver getMaster] getName]
    set inverter [$inverter_master getName]
    # The origin of a flipped or rotated cell is not its lower left corner, so the corner is put back.
    set corner [list [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
    $driver swapMaster $inverter_master
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$x + [lindex $corner 0] - [[$driver getBBox] xMin]}] \
        [expr {$y + [lindex $corner 1] - [[$driver getBBox] yMin]}]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            touch [$iterm getNet]
        }
    }
    lappend resized [$driver getName]
    puts "Scan: chain $chain takes $count new flops, [$driver getName] becomes $inverter"
}

# Each run of new flops takes over the scan input of the unchanged flop after it, hold buffers and all, and
# hands that flop its own QN.
dict for {chain order} $insertions {
    set run {}
    foreach inst $order {
        if {$inst in $added} {
            lappend run $inst
            continue
        }
        if {[llength $run]} {
            set previous [[$inst findITerm SI] getNet]
            foreach flop $run {
                connect [$flop findITerm SI] $previous
                set previous [[$flop findITerm QN] getNet]
            }
            connect [$inst findITerm SI] $previous
            set run {}
        }
    }
    if {[llength $run]} {
        error "netlist: chain $chain would end on a new flop"
    }
    set last [plain [[lindex $order end] getName]]
    if {$chain == $eco_fabric_chain && [string match $synchronizer_first_stage $last]} {
        error "netlist: chain $chain ends on $last"
    }
    dict set chains $chain $order
    set count [llength [lmap inst $order {expr {$inst in $added ? 1 : [continue]}}]]
    puts "Scan: chain $chain takes $count new flops, [llength $order] flops in all"
}

set handle [open ${prefix}_chains.txt w]
puts $handle "# chain port_in port_out position polarity flop"
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chain_ports $chain] port_in port_out
    set position 0
    foreach inst [dict get $chains $chain] {
        set polarity [expr {$position % 2 ? "inverted" : "true"}]
        puts $handle "$chain $port_in $port_out $position $polarity [plain [$inst getName]]"
        incr position
    }
}
close $handle

# CHECKS
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
            error "netlist: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# RECORDS
set new_nets 0
set changed_nets {}
foreach net [$block getNets] {
    if {![dict exists $original_nets [$net getName]]} {
        incr new_nets
    } elseif {[dict exists $touched [$net getName]]} {
        lappend changed_nets [$net getName]
    }
}
foreach {file names} [list ${prefix}_added.txt [lmap inst $added {$inst getName}] ${prefix}_removed.txt $removed \
        ${prefix}_resized.txt $resized ${prefix}_nets.txt $changed_nets] {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}
puts "Netlist: [llength $added] cells added ([llength $new_flops] flops), [llength $removed] removed, [llength $resized] resized,\
    $new_nets new nets, [llength $changed_nets] nets with other pins"

write_db $prefix.odb
