# DESIGN
set design_name spinet_fft
set design_lanes 2
set flow_threads 6
set func_sdc constraints/spinet_fft.func.sdc
set shift_sdc constraints/spinet_fft.shift.sdc

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram7_2048x39
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set vt_flavours {L R SL}
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The macro comes last, because the first library read sets the time unit.
foreach {corner tag} {slow SS typical TT fast FF} {
    set ${corner}_libs {}
    foreach vt $vt_flavours {
        foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $family _] name date
            lappend ${corner}_libs $lib_dir/asap7sc7p5t_${name}_${vt}VT_${tag}_nldm_${date}.lib.gz
        }
        lappend ${corner}_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    lappend ${corner}_libs $macro_lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use_cells [concat $dont_use_cells {SDF*}]
set slvt_max_share 0.35

# FLOORPLAN
set core_utilization 0.53
set utilization_tolerance 0.03
set core_aspect 1.4
set aspect_tolerance 0.02
set core_margin 2.16
# The scan area is counted from the flops to be swapped. Taps, port buffers and repair took 7% on top of the
# scan netlist at placement.
set repair_allowance 1.07
# Width and height of the core in um, frozen with the RTL. An empty value derives them from the netlist.
set core_outline {335.664 239.76}
set site_name asap7sc7p5t
set west_margin 25.0
set min_channel 12.0
set macro_halo 2.0
set macro_order {infl0 infl1 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_order_file constraints/pin_order.txt
set west_pin_layer M4
set south_pin_layer M5
set south_pin_clearance 0.2
set west_pins {clk_core rst_core_n clk_fabric rst_fabric_n ahb_* scan_en test_mode scan_in* scan_out*}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch 5.4
set m5_width 0.12
set m6_width 0.288
# The deck allows M7 no wider than 0.64 um, so M7 takes the M5 and M6 pitch at half the width that it needs at
# twice that pitch.
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set bump_pitch 50.0
# M8 pairs every quarter of the bump pitch, so that no cell row lies more than 6 um from one. With a pair only
# under each bump row and halfway between, the band below the first bump row took the worst drop.
set m8_pitch 12.5
set south_strip_depth 3.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
# Signals stay on M1 to M7, with M1 for pin access alone. M8 and M9 carry only the supply mesh.
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set route_adjustment 0.25
# Detailed routing starts only from a global route whose worst slacks, in ps, are no worse than these.
set route_setup_limit -20
set route_hold_limit -5
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rc_rules $platform_dir/rcx_patterns.rules

# PLACEMENT
set place_density 0.55
set setup_margin 0.0

# CLOCK TREE
# Clock wires are estimated as M5, where the tree is routed, not by the platform's average of 51 ohm/um.
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 80.0
set trunk_inset 8.0
set max_skew 10
# Sinks of one leaf buffer at most. With the builder's 64 the leaves drove about 38 sinks each and drew 20 to 26 uW,
# and each leaf's own current through the rails and the via stacks raised its drop about 1.4 mV over the logic
# beside it.
set clock_leaf_sinks 24
# The SRAM clock gates get a branch of the register tree from the trunk stage that puts the macros' clock this much
# before the registers' mean at the slow corner.
set sram_clock_early 40
set sram_gate_cell ICGx3_ASAP7_75t_L
set clock_stage_padding 4
set cts_setup_margin 10
set hold_margin 10
set port_clock_limit 30

# FINISH
set eco_setup_margin 10
set eco_hold_margin 5
# Percent of each slew limit kept in hand from the clock tree on
set slew_margin 20

# SCAN
set core_chains 16
set fabric_chains 1
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_first_stage {*stage1_q*}
