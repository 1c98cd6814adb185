Layout runs
===========

Runs that decided something in the back end, on the slow corner for setup
and the fast one for hold. Slacks are the flow's own on extracted wires
unless the run is a sign-off run. Area is the standard-cell area with taps,
fill and macros aside, and utilization counts cells, taps and macros over the
core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - overflow
     - router markers
     - area (um2), utilization
     - record
   * - first placement, LANES = 2
     - global placement
     - +28.6, 0 (ideal clocks)
     -
     - 0
     -
     - 7,153 (synthesized), 53.1%
     - ``lanes.rst``
   * - SRAM gates as leaves, moved up their branch
     - clock tree
     - +2.2, 0
     - -116.9
     -
     -
     - 8,578, 53.3%
     - ``cts_sram_clock.rst``
   * - SRAM gates on a branch from the trunk
     - clock tree
     - +33.1, 0
     - +10.0
     -
     -
     - 8,460, 53.2%
     - ``cts_sram_clock.rst``
   * - first detailed route
     - detailed route
     - +45.5, 0
     - +8.1
     - 0
     - 248 (Rect Only, M5)
     - 8,510, 53.3%
     - ``route_rect_only.rst``
   * - M5 straps at full width in the pin strip
     - final layout
     - +30.6, 0
     - +8.9
     - 0
     - 0
     - 8,728, 53.3%
     - ``route_rect_only.rst``
   * - first timing sign-off on that layout
     - sign-off timing
     - +36.6, 0
     - +8.4
     - 0
     - 0
     - 8,728, 53.3%
     - ``signoff_timing_1.rst``
   * - scan enable repaired, ECO round
     - whole sign-off, FAIL
     - +36.2, 0
     - +5.3
     - 0
     - 0
     - 8,675, 53.2%
     - ``signoff_1.rst``
   * - M7 on the M5 pitch, ECO slew repair with case analysis lifted
     - whole sign-off, PASS
     - +36.7, 0
     - +10.3
     - 0
     - 0
     - 8,737, 53.3%
     - ``signoff_2.rst``
   * - straps at the channel rail ends, spaced last clock stages
     - final layout
     - +28.3, 0
     - +10.2
     - 0
     - 0
     - 8,699, 53.2%
     - ``ir_hotspots.rst``
   * - M8 pairs at a quarter of the bump pitch
     - whole sign-off, PASS (recorded, and the release run)
     - +35.4, 0
     - +10.1
     - 1 (M4)
     - 0
     - 8,712, 53.3%
     - ``ir_hotspots.rst``, ``virus_ir.rst``
   * - second M5 set, leaf clusters of 24 sinks (pins moved)
     - final layout
     - +33.7, 0
     - +10.4
     - 0
     - 0
     - 8,738, 53.3%
     - ``ir_hotspots.rst``
   * - second M5 set, leaf clusters of 16 sinks (pins moved)
     - final layout
     - +40.2, 0
     - +10.2
     - 1 (routed clean)
     - 0
     - 8,804, 53.4%
     - ``ir_hotspots.rst``
   * - last clock stages lifted onto the row above the band below the lowest
       M8 pair (pins moved)
     - final layout
     - +31.1, 0
     - +10.1
     - 1 (routed clean)
     - 0
     - 8,742, 53.3%
     - ``ir_hotspots.rst``
   * - last clock stages shifted up by the band's depth, pins as in 1.0
     - whole sign-off, PASS (recorded, and the release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,696, 53.2%
     - ``signoff_1_1.rst``, ``ir_hotspots.rst``, ``virus_ir.rst``,
       ``worst_paths.rst``

   * - 1200 MHz grade: the same flow with clk_core at 833 ps
     - whole sign-off, PASS (recorded, and the release run)
     - +31.0, 0 (833 ps)
     - +8.8
     - 0
     - 0
     - 8,948, 53.6%
     - ``speed_grade_1200.rst``, ``signoff_1_2.rst``, ``grades.rst``
   * - default grade in release 1.2, the layout of release 1.1
     - whole sign-off, PASS (recorded, and the release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,696, 53.2%
     - ``signoff_1_2.rst``, ``grades.rst``
   * - release 1.3, ECO revision of the default grade (SAT_PASSES)
     - whole sign-off, PASS (recorded, and the release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,724, 53.3%
     - ``eco_sat_passes.rst``
   * - release 1.3, ECO revision of the 1200 MHz grade
     - whole sign-off, PASS (recorded, and the release run)
     - +31.0, 0 (833 ps)
     - +8.8
     - 0
     - 0
     - 8,977, 53.6%
     - ``eco_sat_passes.rst``
   * - release 1.4, power-grid revision of the default grade
     - whole sign-off, PASS (recorded, and the release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,724, 53.3%
     - ``eco_grid_hotspots.rst``
   * - release 1.4, power-grid revision of the 1200 MHz grade
     - whole sign-off, PASS (recorded on 985ad1f after two lost runs, and the
       release run)
     - +31.0, 0 (833 ps)
     - +8.8
     - 0
     - 0
     - 8,977, 53.6%
     - ``eco_grid_hotspots.rst``

   * - release 1.5, clock-stage attempts of both grades (cuts, moves)
     - route and finish, power and IR only
     - 1000 MHz: +24.9 both; 1200 MHz: +27.0 (cuts), +24.9 (moves, ended)
     - 1000 MHz: +9.2; 1200 MHz: +8.8 (cuts), +8.1 (moves)
     - 0
     - 0
     - unchanged (cuts), moved stages only (moves)
     - ``eco_clock_hotspots.rst``
   * - release 1.5, clock-stage revision of the default grade
     - whole sign-off, PASS (recorded on c6eca6b; no release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,724, 53.3%
     - ``eco_clock_hotspots.rst``
   * - release 1.5, clock-stage revision of the 1200 MHz grade
     - route and finish, power and IR only (no whole sign-off run)
     - +27.0, 0 (833 ps, flow)
     - +8.8 (flow)
     - 0
     - 0
     - 8,977, 53.6%
     - ``eco_clock_hotspots.rst``
   * - release 1.6, command revision of the default grade
     - whole sign-off, PASS (recorded after a run that failed one goal, and
       the release run)
     - +29.9, 0
     - +9.0
     - 0
     - 0
     - 8,733, 53.3%
     - ``eco_cmd_handshake.rst``
   * - release 1.6, command revision of the 1200 MHz grade
     - whole sign-off, PASS (recorded, and the release run)
     - +31.1, 0 (833 ps)
     - +8.8
     - 0
     - 0
     - 8,985, 53.6%
     - ``eco_cmd_handshake.rst``

The first three rows were placed from the RTL before the deeper lane and
split-scale-merge pipelines, the others from the RTL with them.

``workload_power.rst`` records the power of the sustained workload against
the virus's over whole runs, and ``power_passes.rst`` the comparison pass by
pass that replaced it. ``drc_samples.rst`` records the DRC deck on further
samples of windows, and ``worst_paths.rst`` the worst paths of the
release 1.1 layout by group. ``speed_grade_1200.rst`` follows the 1200 MHz
grade from placement to sign-off, and ``grades.rst`` sets the two grades side
by side from their whole sign-off runs. ``eco_sat_passes.rst`` records the
functional ECO of release 1.3 on both grades' layouts, from its size against
its goals to its sign-off, ``eco_grid_hotspots.rst`` the power-grid ECO
of release 1.4, from the drop split by layer through its three attempts to
its sign-off, and ``eco_clock_hotspots.rst`` the clock-stage ECO of release
1.5, from the hot-bin trace and the list of stages through its three
attempts to its sign-off, and ``eco_cmd_handshake.rst`` the command ECO of
release 1.6 on both grades, from its size against its goals to its
sign-off.
