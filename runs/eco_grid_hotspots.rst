Power-grid ECO (release 1.4)
============================

Release 1.4 adds supply metal to the per-pass saturation revision of each
grade, on M8 and M9 with the grid's own via arrays, to clear the hot spots
that the power virus shows over the lanes' multipliers and the last clock
stages. Nothing below M7 changes and no cell moves. The layout scripts are in
``eco/grid_hotspots/``, whose README gives the shapes and the goals.

All drop figures below come from sign-off's power and IR checks in the virus's
z pass, its highest-power pass (see Power of every pass), with the limits'
3.0 mW added to each SRAM. The groups are those of ``scripts/ir_map.py``: the
rotator multipliers of each lane, the split-scale-merge multipliers of each
lane, the last clock stages (cells that drive register or SRAM clock pins),
and the surrounding logic, which is every other logic cell. Worst and p99 are
the worst pin and the 99th percentile over each group's supply pins.

Cause
-----

The drop at the hottest pins of release 1.3 was split by layer with
``scripts/ir_network.py`` and ``scripts/ir_split.py``. The first writes the
rail's resistor network from the sign-off run's layout, with the run's layer
resistances and the bump points of ``signoff/block.toml``. The second solves
it with the run's pin voltages held, and checks the solution against the drop
run by the currents in the straps and vias from M5 up. They agreed within
0.5 to 0.6% at the 99th percentile of the 83,000 to 85,000 currents above
1 uA on every rail and grade. Each part below is the voltage between two
layers' nodes nearest the pin. "M9 to the bumps" is the drop at the nearest
M9 node, which holds the whole lateral path through the M7 to M9 mesh.

.. list-table:: Drop at the hottest pin of each rail, release 1.3 (mV)
   :header-rows: 1

   * - grade, rail, pin
     - pin
     - M9 to the bumps
     - M8
     - M7
     - M5 and M6
     - rail vias M2 to M5
     - rails
   * - 1000 MHz VDD, input3440 at (273.0, 2.4)
     - 9.95
     - 7.52
     - 0.22
     - 0.34
     - 1.08
     - 0.78
     - 0.01
   * - 1000 MHz VSS, lane 0 delay register at (38.7, 2.7)
     - 9.14
     - 7.90
     - -0.26
     - 0.18
     - 0.35
     - 0.96
     - 0.00
   * - 1200 MHz VDD, input3468 at (263.9, 2.4)
     - 11.42
     - 8.72
     - 0.45
     - 0.35
     - 1.14
     - 0.76
     - 0.00
   * - 1200 MHz VSS, filler beside clkbuf_leaf_1 at (23.4, 15.1)
     - 11.14
     - 9.40
     - 0.33
     - 0.05
     - 0.18
     - 1.15
     - 0.03

The M8 part can be negative, since the nearest M8 node need not lie on the
path that the current takes. Three quarters or more of the drop lies before
the current reaches the pin's own column, along the 50 to 60 um from each
south corner to its nearest bumps of the rail, which confirms the plan's
reading. Metal at the pin alone would change only the last 1 to 2 mV. The
rest sits in the single-cut via stacks from the rails to M5 and, in the
south pin strip where M6 and M7 stay out, in the M5 straps.
