# Latency of a clock pin, midway between early and late, for the rising edge of the clock.
proc clock_pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Register clock pins of a clock, without macros and clock gates, as sign-off takes the tree's sinks.
proc tree_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell_name [get_property [get_lib_cells -of_objects [$pin instance]] name]
        if {[string match ICG* $cell_name] || $cell_name eq $::macro_master} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}

proc mean_latency {clock corner} {
    set total 0.0
    set count 0
    foreach pin [tree_sinks $clock] {
        set latency [clock_pin_latency $pin $clock $corner]
        if {$latency ne ""} {
            set total [expr {$total + $latency}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

# Registers that the ports of a pattern reach or come from.
proc port_registers {pattern} {
    set registers {}
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend registers [file dirname [get_full_name [get_property $path endpoint]]]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend registers [file dirname [get_full_name [get_property $path startpoint]]]
        }
    }
    lsort -unique $registers
}

proc stage_reports {prefix} {
    set block [ord::get_db_block]
    set corners {slow fast}

    # TIMING
    set timing_report ${prefix}_timing.rpt
    close [open $timing_report w]
    foreach corner $corners {
        foreach delay {max min} {
            report_checks -scenes $corner -path_delay $delay -group_path_count 5 -format full_clock_expanded \
                -fields {fanout capacitance slew} -digits 1 >> $timing_report
            report_checks -scenes $corner -path_delay $delay -group_path_count 20 -format end >> $timing_report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

    # CLOCKS
    set clock_report [open ${prefix}_clocks.rpt w]
    puts $clock_report [format "%-12s %-6s %8s %8s %8s %6s" clock corner mean_ps min_ps max_ps sinks]
    set means {}
    foreach clock {clk_core clk_fabric} {
        set sinks [tree_sinks $clock]
        foreach corner $corners {
            set latencies {}
            foreach pin $sinks {
                lappend latencies [clock_pin_latency $pin $clock $corner]
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            dict set means $clock $corner $mean
            puts $clock_report [format "%-12s %-6s %8.1f %8.1f %8.1f %6d" $clock $corner $mean \
                [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
        }
    }
    puts $clock_report ""
    puts $clock_report [format "%-34s %-6s %10s %10s" "SRAM clock" corner latency_ps early_ps]
    foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::macro_master ? [$inst getName] : [continue]}}]] {
        set name [string map {"\\" ""} $inst]
        foreach corner $corners {
            set latency [clock_pin_latency [get_pins $name/clk] clk_core $corner]
            puts $clock_report [format "%-34s %-6s %10.1f %10.1f" $name/clk $corner $latency \
                [expr {[dict get $means clk_core $corner] - $latency}]]
        }
    }
    puts $clock_report ""
    puts $clock_report [format "%-8s %-12s %-6s %9s %9s  %s" ports clock corner registers worst_ps register]
    set port_worst 0.0
    foreach {pattern clock} {gin_* clk_core gout_* clk_core ahb_* clk_fabric} {
        set registers [port_registers $pattern]
        foreach corner $corners {
            set worst 0.0
            set worst_register ""
            foreach register $registers {
                set latency [clock_pin_latency [get_pins $register/CLK] $clock $corner]
                if {$latency eq ""} {
                    continue
                }
                set offset [expr {abs($latency - [dict get $means $clock $corner])}]
                if {$offset >= $worst} {
                    set worst $offset
                    set worst_register $register
                }
            }
            set port_worst [expr {max($port_worst, $worst)}]
            puts $clock_report [format "%-8s %-12s %-6s %9d %9.1f  %s" $pattern $clock $corner [llength $registers] $worst $worst_register]
        }
    }
    close $clock_report

    # SUMMARY
    set counts {total 0 L 0 R 0 SL 0}
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match FILLER* $master_name]} {
            continue
        }
        if {[string match TAPCELL* $master_name] || [$master isBlock]} {
            set fixed_area [expr {$fixed_area + [master_area $master]}]
            continue
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
        dict incr counts total
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
            dict incr counts $vt
        }
    }
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set summary [open ${prefix}_summary.rpt w]
    puts $summary "placed_cells [dict get $counts total]"
    foreach vt {L R SL} {
        puts $summary "cells_$vt [dict get $counts $vt]"
    }
    puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts SL]) / [dict get $counts total]}]]
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {delay name} {max setup min hold} {
            puts $summary [format "${name}_wns_ps_$corner %.1f" [expr {1e12 * [sta::worst_slack_scene $scene $delay]}]]
            puts $summary [format "${name}_tns_ps_$corner %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]]
        }
    }
    puts $summary [format "port_register_offset_ps %.1f" $port_worst]
    close $summary
    return $port_worst
}
