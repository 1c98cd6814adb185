source flow/config.tcl
source flow/common.tcl
source flow/reports.tcl
source eco/sat_passes/settings.tcl
source eco/grid_hotspots/settings.tcl
set_thread_count $flow_threads

read_routed_database
set prefix $::env(FLOW_OUT)

# FINAL DATABASE
write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells [concat TAPCELL* $filler_cells] $prefix.v
check_routed_drc ${prefix}_drc.rpt

# TIMING ON THE EXTRACTED WIRES
# Both modes at the slow and fast corners. No cell changes, so any change in slack comes from rerouted wires.
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_reports $prefix
puts [format "Func: setup %.1f ps at slow, hold %.1f ps at fast" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
puts [format "Shift: setup %.1f ps at slow, hold %.1f ps at fast" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
