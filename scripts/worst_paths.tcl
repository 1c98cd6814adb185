# Sourced by the settings file that scripts/worst_paths.py writes for each session.
namespace eval ::worst {
    variable fields {input_pin slew capacitance}

    proc emit {args} { puts $::worst::facts [join $args \t] }

    proc report {file args} {
        variable fields
        report_checks {*}$args -format full_clock_expanded -fields $fields -digits 4 -no_line_splits > $file
    }

    proc divider_of {spef} {
        set handle [open $spef]
        set divider ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
            if {[regexp {^\*(D_NET|R_NET|NAME_MAP)} $line]} break
        }
        close $handle
        if {$divider eq ""} { error "$spef has no *DIVIDER line in its header" }
        return $divider
    }

    # Register units, lanes and banks folded together, ports by their bus
    proc unit {pin} {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} { return "port:[regsub {\[\d+\]$} $name {}]" }
        set parts [split $name /]
        set head [join [lrange $parts 0 [expr {max(0, [llength $parts] - 3)}]] /]
        regsub -all {\[\d+\]} $head {[*]} head
        regsub -all {\d+(/|$)} $head {\1} head
        return $head
    }

    proc crossing {end} {
        set names {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $end $side]
            lappend names [expr {$clock in {{} NULL} ? "" : [get_name $clock]}]
        }
        lassign $names from to
        expr {$from ne "" && $to ne "" && $from ne $to}
    }

    # Worst setup path between each pair of start and end units, crossings apart
    proc unit_pairs {file} {
        set worst {}
        set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set start [get_property $end startpoint]
            set stop [get_property $end endpoint]
            set key "[unit $start]>[unit $stop]>[crossing $end]"
            if {![dict exists $worst $key]} { dict set worst $key [list $start $stop] }
        }
        if {![dict size $worst]} { error "no setup path ends found" }
        set handle [open $file w]
        close $handle
        dict for {key pins} $worst {
            lassign $pins start stop
            report $file.part -path_delay max -from $start -to $stop
            set part [open $file.part]
            set text [read $part]
            close $part
            set handle [open $file a]
            puts $handle "Unit pair: $key"
            puts $handle $text
            close $handle
        }
        file delete $file.part
        emit unit_pairs [dict size $worst]
    }

    # Cells from the clock port to a net, port first
    variable chains {}
    proc chain {net} {
        variable chains
        set key [get_full_name $net]
        if {[dict exists $chains $key]} { return [dict get $chains $key] }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $ports] != 1} { error "clock net $key has no driver" }
            set found [list "port:[get_full_name [lindex $ports 0]]"]
        } elseif {[llength $drivers] > 1} {
            error "clock net $key has [llength $drivers] drivers"
        } else {
            set cell [get_cells -of_objects [lindex $drivers 0]]
            set clocked {}
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[llength [get_property $pin clocks]]} { lappend clocked $pin }
            }
            if {[llength $clocked] != 1} { error "[get_full_name $cell] has [llength $clocked] clock inputs" }
            set found [concat [chain [get_nets -of_objects [lindex $clocked 0]]] \
                           [list "[get_full_name $cell]:[get_property $cell ref_name]"]]
        }
        dict set chains $key $found
        return $found
    }

    # clk_core tree as built, one row per register clock pin
    proc clock_tree {file clock} {
        set handle [open $file w]
        set sinks [all_registers -rise_clock $clock -clock_pins]
        if {![llength $sinks]} { error "no register takes the rising edge of $clock" }
        foreach pin $sinks {
            set cell [get_cells -of_objects $pin]
            set net [get_nets -of_objects $pin]
            chain $net
            puts $handle [join [list sink [get_full_name $pin] [get_property $cell ref_name] [get_full_name $net] \
                                    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                                    [llength [get_property $pin clocks]]] \t]
        }
        dict for {net cells} $::worst::chains { puts $handle [join [concat chain $net $cells] \t] }
        close $handle
        emit tree_sinks [llength $sinks]
        emit tree_fall_sinks [llength [all_registers -fall_clock $clock -clock_pins]]
    }
}

if {[catch {
    set ::worst::facts [open $::worst::out/facts.tsv w]
    ::worst::emit timer [sta::version]
    suppress_msg 1212

    # DESIGN
    foreach lib $::worst::libs { read_liberty $lib }
    read_verilog $::worst::netlist
    link_design spinet_fft
    set unbound 0
    foreach cell [get_cells *] { if {[get_property $cell liberty_cell] in {{} NULL}} { incr unbound } }
    if {$unbound} { error "$unbound instances have no Liberty cell" }
    ::worst::emit instances [llength [get_cells *]]

    # PARASITICS
    sta::set_path_divider [::worst::divider_of $::worst::spef]
    read_spef $::worst::spef
    sta::set_path_divider /
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "cannot read report_parasitic_annotation"
    }
    ::worst::emit unannotated_drivers $count
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { ::worst::emit unannotated $pin }
    }

    # CONSTRAINTS
    # The SDC's port budgets take the mean clock arrival from sign-off's sdc.tcl, which gives it only on a built tree.
    set ::clock_tree_built 1
    cd $::worst::repo
    read_sdc $::worst::sdc
    foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    set_cmd_units -time ns -capacitance fF -resistance kohm
    write_sdc -no_timestamp -digits 6 $::worst::out/effective.sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
    foreach clock [all_clocks] { ::worst::emit clock [get_full_name $clock] [get_property $clock period] }

    # PATHS
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 4]
        if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} { error "cannot read report_worst_slack -$side" }
        ::worst::emit worst_slack $side $slack
    }
    ::worst::report $::worst::out/setup.rpt -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack
    ::worst::report $::worst::out/hold.rpt -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack
    if {$::worst::survey} {
        ::worst::report $::worst::out/core_to_fabric.rpt -path_delay max \
            -from [get_clocks clk_core] -to [get_clocks clk_fabric] -group_path_count 1
        ::worst::report $::worst::out/fabric_to_core.rpt -path_delay max \
            -from [get_clocks clk_fabric] -to [get_clocks clk_core] -group_path_count 1
        ::worst::unit_pairs $::worst::out/unit_pairs.rpt
        # An SRAM whose reads never give an endpoint its worst path would be missing from the pairs.
        set handle [open $::worst::out/sram_reads.rpt w]
        close $handle
        set srams [get_cells -quiet * -filter "ref_name == $::worst::sram"]
        if {![llength $srams]} { error "no instance of $::worst::sram" }
        foreach sram $srams {
            ::worst::report $::worst::out/sram_read.part -path_delay max -from $sram -group_path_count 1
            set part [open $::worst::out/sram_read.part]
            set text [read $part]
            close $part
            set handle [open $::worst::out/sram_reads.rpt a]
            puts $handle $text
            close $handle
        }
        file delete $::worst::out/sram_read.part
        ::worst::emit srams [llength $srams]
    }
    ::worst::clock_tree $::worst::out/clock_tree.tsv clk_core
    ::worst::emit done
    close $::worst::facts
} message]} {
    puts "worst_paths.tcl: $message"
    exit 1
}
exit 0
