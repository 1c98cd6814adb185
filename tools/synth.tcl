lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
source flow/config.tcl
file mkdir $out_dir

set_thread_count $flow_threads
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use_cells

read_rtl -top $design_name -parameter LANES=$design_lanes {*}$rtl_files

# Registers pair by name with the RTL for the equivalence and layout checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_flatten_separator /
link_design $design_name
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out_dir/stages
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
write_netlist $out_dir/$design_name.synth.v
