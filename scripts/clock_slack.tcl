source flow/config.tcl
source flow/common.tcl
source eco/sat_passes/settings.tcl
set_thread_count $flow_threads

# Worst setup and hold slack, ps, over every pin of the registers that each listed clock stage drives, on the
# extracted wires of the functional mode
read_routed_database
extract_parasitics -ext_model_file $rc_rules -for_timing

set handle [open $::env(CLOCK_CELLS)]
set names [lmap line [lrange [split [string trim [read $handle]] \n] 1 end] {lindex [split $line \t] 0}]
close $handle
set out [open $::env(FLOW_OUT) w]
puts $out "instance\tsetup_ps\thold_ps"
foreach name $names {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
        set inst [get_cells -of_objects $pin]
        if {[get_full_name $inst] eq $name} {
            continue
        }
        foreach other [get_pins -of_objects $inst] {
            set slack [get_property $other slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
                set setup $slack
            }
            set slack [get_property $other slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
                set hold $slack
            }
        }
    }
    if {$setup == 1e9} {
        error "clock slack: $name drives no timed register"
    }
    puts $out [format "%s\t%.1f\t%.1f" $name $setup $hold]
}
close $out
