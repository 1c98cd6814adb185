# CLOCKS
# The core period is the speed grade's. SPINET_GRADE holds the grade in MHz: the Makefile exports it to the flow,
# and sign-off's functional mode sets it from -D grade.
set grade_periods_ps {1000 1000 1200 833}
if {![info exists ::env(SPINET_GRADE)] || ![dict exists $grade_periods_ps $::env(SPINET_GRADE)]} {
    error "spinet_fft.func.sdc: SPINET_GRADE must be one of [dict keys $grade_periods_ps]"
}
create_clock -name clk_core -period [dict get $grade_periods_ps $::env(SPINET_GRADE)] [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# MODE
# scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# test bypass of the reset synchronizers off
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cells' derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]
source /opt/signoff/sdc.tcl

# GRID PORTS
set grid_inputs [get_ports {gin_valid gin_data[*] gout_ready}]
set grid_outputs [get_ports {gin_ready gout_valid gout_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 400 $grid_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $grid_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $grid_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $grid_outputs

# FABRIC PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}[at_mean_arrival clk_fabric] -max 1250 $ahb_inputs
set_input_delay {*}[at_mean_arrival clk_fabric] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival clk_fabric] -max 1250 $ahb_outputs
set_output_delay {*}[at_mean_arrival clk_fabric] -min 0 $ahb_outputs

# SCAN PORTS
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -max 400 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival clk_fabric] -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}[at_mean_arrival clk_fabric] -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}[at_mean_arrival clk_fabric] -min 0 [get_ports {scan_out[16]}]

# RESETS
# Each reset pin is asynchronous and enters a two-flop reset synchronizer. The bound keeps its wire short, and
# hold has no meaning on it.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}] 1000
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CROSSINGS
# clk_core and clk_fabric are asynchronous. Status levels cross by two-flop synchronizers and commands by a
# four-phase handshake whose data is held until the synchronized request is seen. Each crossing path is
# therefore bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] 1000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
