Power-grid ECO (release 1.4)
============================

Release 1.4 adds supply metal to the per-pass saturation revision of each
grade, on M8 and M9 with the grid's own via arrays, to clear the hot spots
that the power virus shows over the lanes' multipliers and the last clock
stages. Nothing below M7 changes and no cell moves. The layout scripts are in
``eco/grid_hotspots/``, whose README gives the shapes and the goals.

All drop figures below come from sign-off's power and IR checks in the virus's
z pass, its highest-power pass (see Power of every pass), with the limits'
1.52 mW added to each SRAM. The groups are those of ``scripts/ir_map.py``: the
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

Attempts
--------

Each attempt was a layout of the metal stage on the grade's release 1.3
final database, judged by sign-off's power and IR checks alone
(``signoff run CONFIG --only power,ir`` on a configuration that reads the
attempt's DEF) and ``scripts/ir_map.py``. Metal alone changes no cell and no
signal wire, so every attempt drew the same power as release 1.3 (59.3 mW at
1000 MHz, 68.8 mW at 1200 MHz in the z pass).

#. **The hot rail in each corner.** Seven M8 straps of VSS in the south-west
   (x up to 76 um) and of VDD in the south-east (from 224 um), one in each
   gap between the grid's pairs, and four M9 straps of the same rail in each
   corner up to the second bump row. The multipliers fell well below the
   logic, but the hot spots moved to the other rail of each lane: VDD over
   lane 0 at x = 50 to 72 um and VSS over lane 1 at x = 216 to 251 um, among
   clock leaves.
#. **Both rails over the whole band.** The gaps alternate between the rails
   across the whole width, and M9 straps of both rails run over both lanes.
   The worst drop fell most (7.90 and 6.47 mV at 1000 MHz), but the logic
   cooled everywhere, the corners lost half of the first attempt's straps
   and became hottest again, and lane 0's rotators on VSS (1000 MHz) and both
   lanes' rotators (1200 MHz) rose above the logic's 99th percentile.
#. **Kept: the hot rail's corner, alternating gaps between, M9 over both
   lanes.** The corners keep the first attempt's M8 for their hot rail, the
   gaps in between alternate, and the second attempt's M9 straps stay. The
   straps are listed in ``eco/grid_hotspots/README.rst``.

.. list-table:: Hot-spot groups by attempt, virus z pass (mV)
   :header-rows: 1

   * - layout
     - surrounding logic worst, VDD / VSS
     - VDD p99, clock stages / logic
     - VSS p99, clock stages / logic
     - other group figures above the logic
     - hot bins a group dominates, VDD / VSS
   * - 1000 MHz, release 1.3
     - 9.95 / 9.14
     - 8.49 / 8.41
     - 8.47 / 8.10
     - lane 0 rotators VSS p99
     - 0 / 3
   * - 1000 MHz, attempt 1
     - 8.90 / 7.57
     - 7.94 / 7.59
     - 6.80 / 6.53
     - none
     - 0 / 2
   * - 1000 MHz, attempt 2
     - 7.90 / 6.47
     - 6.42 / 6.40
     - 5.81 / 5.44
     - lane 0 rotators VSS p99
     - 0 / 0
   * - 1000 MHz, attempt 3 (kept)
     - 8.09 / 6.66
     - 7.12 / 6.75
     - 6.00 / 5.55
     - none
     - 0 / 4
   * - 1200 MHz, release 1.3
     - 11.42 / 10.85
     - 9.99 / 9.81
     - 10.35 / 9.84
     - lane 0 rotators VSS p99, lane 1 rotators VDD p99, clock stages VSS worst
     - 1 / 7
   * - 1200 MHz, attempt 1
     - 10.70 / 9.52
     - 9.60 / 9.13
     - 8.84 / 8.37
     - none
     - 0 / 2
   * - 1200 MHz, attempt 2
     - 9.00 / 7.40
     - 7.85 / 7.40
     - 7.06 / 6.57
     - lane 0 rotators VSS p99, lane 1 rotators VDD p99, clock stages VSS worst
     - 0 / 6
   * - 1200 MHz, attempt 3 (kept)
     - 9.77 / 8.19
     - 8.62 / 8.13
     - 7.73 / 7.09
     - none
     - 0 / 4

The full table of the groups, before and after, is below (Before and after).
A "hot bin" is one of the ten hottest 2 um bins of a rail, and a group
dominates it when its cells draw most of the bin's logic power.

What stays above the logic
--------------------------

Every multiplier group now lies below the surrounding logic at the worst pin
and at the 99th percentile, on both rails of both grades, and so does the
last clock stages' worst pin. The last clock stages stay above the logic at
the 99th percentile in all three attempts, and clock leaves still dominate
some of the ten hottest VSS bins:

.. list-table:: Last clock stages, best figure of the three attempts (mV above the logic's p99)
   :header-rows: 1

   * - grade
     - VDD
     - VSS
     - hot VSS bins led by leaves
   * - 1000 MHz
     - 0.02 (attempt 2)
     - 0.27 (attempt 1)
     - 0 (attempt 2)
   * - 1200 MHz
     - 0.45 (attempt 2)
     - 0.47 (attempt 1)
     - 2 (attempt 1)

No single attempt holds all of these. Attempt 3 is kept because it clears
every multiplier group on both grades and has the lowest drop of the
attempts that do, 14 to 27% below release 1.3 on each rail. Its clock stages
lie 0.37 and 0.45 mV (1000 MHz) and 0.49 and 0.64 mV (1200 MHz) above the
logic's 99th percentile on VDD and VSS.

The hottest leaves of attempt 3 sit where the new metal is densest: at
1000 MHz on VDD at (57 to 63, 12 to 18) um, beside the new VDD M9 straps at
56.6 and 62.6 um, and at 1200 MHz on VSS at (238 to 249, 12 to 15) um,
between those at 236.6, 242.6 and 248.6 um. Each draws 10 to 12 uW. The
split of attempt 3's 1200 MHz VSS network puts 6.34 of the 7.93 mV of the
hottest leaf, clkbuf_leaf_73 at (238.7, 15.1) um, at its nearest M9 node and
1.10 mV in its via stacks from the rails to M5, against 0.94 mV in those of a
filler 6.5 um south of it. The leaves lie in the lanes, which draw the most
current per area of the block, so the regional part is still the larger one,
and more M8 and M9 lowers the leaves and the logic around them together. The
surrounding logic's 99th percentile spans the whole block and falls with
them, as the second attempt showed. The local part, a leaf's own current
through its rail and single-cut via stacks, is out of reach of M8 and M9.
The next means, two-cut stacks from the rails to M5 beside the leaves and the
fallback that moves the leaves out of the hot bins, were not tried in this
release, and the 99th percentile of the last clock stages stays open on both
rails of both grades.

Metal added
-----------

The kept layout adds, on each grade, 7 M8 and 8 M9 straps of VDD and 7 M8
and 9 M9 straps of VSS, with 195 M7 to M8 and 105 M8 to M9 via arrays on each
rail. Both grades have the same grid, so the same 631 shapes go in, as the
metal stage's lists ``1_metal_shapes.txt`` of both grades show.

.. image:: eco_grid_hotspots_metal.png
   :width: 700

(``scripts/grid_picture.py`` on the final DEF of the 1000 MHz grade, south
band of the die. Pale straps are the grid's, full-colour straps are added.)

The metal stage stops on a strap too close to another rail. Moved onto the
VDD pair at y = 14.1 um on purpose, a VSS strap at y = 15.0 um stopped it::

   Error: metal.tcl, 86 metal: new VSS M8 strap 2160 14200 337820 15800 comes within 1.0 um of VDD at 5938 13300 335882 14900

No signal net is cut, so the route stage passed the database through, and the
finish stage's check of the routed database found no violation on either
grade. The final DEFs are byte for byte those of the attempt runs (md5
e5636765... at 1000 MHz and 708e0123... at 1200 MHz).

Before and after
----------------

"Before" is a run of sign-off's power and IR checks (``--only power,ir``)
of the per-pass saturation configuration on release 1.3's final DEF of each
grade, which gave that release's recorded worst drops (9.95 / 9.14 mV and
11.4 / 11.1 mV). "After" is release 1.4's release run (1000 MHz) and
recorded run (1200 MHz) on bf1a615 and 985ad1f. All four are judged by
``scripts/ir_map.py`` and tabled by ``scripts/hotspot_table.py``. "(above)"
marks a group figure higher than the surrounding logic's.

.. list-table::
   :header-rows: 1

   * - layout
     - group
     - VDD worst
     - VDD p99
     - VSS worst
     - VSS p99
   * - 1000 MHz, release 1.3
     - g_lane[0].u_lane rotator multipliers
     - 7.02
     - 6.26
     - 8.85
     - 8.47 (above)
   * - 1000 MHz, release 1.3
     - g_lane[1].u_lane rotator multipliers
     - 8.53
     - 8.09
     - 5.09
     - 4.79
   * - 1000 MHz, release 1.3
     - g_lane[0].u_ssm multipliers
     - 5.74
     - 5.09
     - 4.20
     - 3.82
   * - 1000 MHz, release 1.3
     - g_lane[1].u_ssm multipliers
     - 5.38
     - 4.70
     - 4.50
     - 4.07
   * - 1000 MHz, release 1.3
     - last clock stages
     - 8.72
     - 8.49 (above)
     - 8.89
     - 8.47 (above)
   * - 1000 MHz, release 1.3
     - surrounding logic
     - 9.95
     - 8.41
     - 9.14
     - 8.10
   * - 1000 MHz, release 1.4
     - g_lane[0].u_lane rotator multipliers
     - 6.96
     - 6.19
     - 5.32
     - 4.95
   * - 1000 MHz, release 1.4
     - g_lane[1].u_lane rotator multipliers
     - 5.30
     - 4.79
     - 5.00
     - 4.68
   * - 1000 MHz, release 1.4
     - g_lane[0].u_ssm multipliers
     - 5.09
     - 4.33
     - 2.84
     - 2.53
   * - 1000 MHz, release 1.4
     - g_lane[1].u_ssm multipliers
     - 4.18
     - 3.56
     - 3.43
     - 3.05
   * - 1000 MHz, release 1.4
     - last clock stages
     - 7.46
     - 7.12 (above)
     - 6.21
     - 6.00 (above)
   * - 1000 MHz, release 1.4
     - surrounding logic
     - 8.09
     - 6.75
     - 6.66
     - 5.55
   * - 1200 MHz, release 1.3
     - g_lane[0].u_lane rotator multipliers
     - 9.11
     - 7.89
     - 10.80
     - 10.37 (above)
   * - 1200 MHz, release 1.3
     - g_lane[1].u_lane rotator multipliers
     - 10.84
     - 10.23 (above)
     - 5.96
     - 5.63
   * - 1200 MHz, release 1.3
     - g_lane[0].u_ssm multipliers
     - 7.16
     - 6.18
     - 6.13
     - 4.71
   * - 1200 MHz, release 1.3
     - g_lane[1].u_ssm multipliers
     - 5.62
     - 5.26
     - 4.24
     - 3.51
   * - 1200 MHz, release 1.3
     - last clock stages
     - 10.90
     - 9.99 (above)
     - 11.14 (above)
     - 10.35 (above)
   * - 1200 MHz, release 1.3
     - surrounding logic
     - 11.42
     - 9.81
     - 10.85
     - 9.84
   * - 1200 MHz, release 1.4
     - g_lane[0].u_lane rotator multipliers
     - 9.07
     - 7.80
     - 6.47
     - 6.03
   * - 1200 MHz, release 1.4
     - g_lane[1].u_lane rotator multipliers
     - 6.98
     - 6.45
     - 5.82
     - 5.46
   * - 1200 MHz, release 1.4
     - g_lane[0].u_ssm multipliers
     - 6.38
     - 5.37
     - 4.42
     - 3.06
   * - 1200 MHz, release 1.4
     - g_lane[1].u_ssm multipliers
     - 4.51
     - 4.14
     - 3.75
     - 2.86
   * - 1200 MHz, release 1.4
     - last clock stages
     - 9.05
     - 8.62 (above)
     - 7.93
     - 7.73 (above)
   * - 1200 MHz, release 1.4
     - surrounding logic
     - 9.77
     - 8.13
     - 8.19
     - 7.09

The script's summary of the same runs:

.. code-block:: text

   1000 MHz, release 1.3: 3 group figures above the surrounding logic (g_lane[0].u_lane rotator multipliers VSS p99; last clock stages VDD p99; last clock stages VSS p99); hot bins dominated by a group: VDD 0 , VSS 3 5:rotator_multiplier 7:clock_leaf 9:rotator_multiplier
   1000 MHz, release 1.4: 2 group figures above the surrounding logic (last clock stages VDD p99; last clock stages VSS p99); hot bins dominated by a group: VDD 0 , VSS 4 2:clock_leaf 6:clock_leaf 7:clock_leaf 9:clock_leaf
   1200 MHz, release 1.3: 5 group figures above the surrounding logic (g_lane[0].u_lane rotator multipliers VSS p99; g_lane[1].u_lane rotator multipliers VDD p99; last clock stages VDD p99; last clock stages VSS worst; last clock stages VSS p99); hot bins dominated by a group: VDD 1 10:clock_leaf, VSS 7 1:clock_leaf 2:rotator_multiplier 3:clock_leaf 5:clock_leaf 6:clock_leaf 7:clock_leaf 8:rotator_multiplier
   1200 MHz, release 1.4: 2 group figures above the surrounding logic (last clock stages VDD p99; last clock stages VSS p99); hot bins dominated by a group: VDD 0 , VSS 3 5:clock_leaf 8:clock_leaf 9:clock_leaf

The 1200 MHz recorded run counts three hot VSS bins led by clock leaves where
the kept attempt's run on the same final DEF counted four (attempts table
above); the two runs' drop figures are equal, and the difference in the bin
count was not traced.

Drop maps of release 1.3 are those of release 1.2, ``virus_ir_VDD.png``,
``virus_ir_VSS.png``, ``virus_ir_1200_VDD.png`` and ``virus_ir_1200_VSS.png``,
since release 1.3 changed neither the drop nor the grid. Those of release 1.4
follow (``scripts/ir_map.py`` on the recorded runs).

.. image:: eco_grid_hotspots_1000_VDD.png
   :width: 700

.. image:: eco_grid_hotspots_1000_VSS.png
   :width: 700

.. image:: eco_grid_hotspots_1200_VDD.png
   :width: 700

.. image:: eco_grid_hotspots_1200_VSS.png
   :width: 700

Sign-off
--------

The recorded run of the 1000 MHz grade ran ``make signoff`` with
``SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone of commit 20a7152 with an
empty build folder. It rebuilt the frozen and per-pass saturation revisions,
whose final DEFs matched ``runs/final_def.md5``, built the power-grid
revision (final DEF md5 e5636765..., as in development), and gave::

   PASS  frozen       6 of 6 items passed, 868 s
   PASS  ir           2 of 2 items passed, 3571 s
   PASS  drc          3 of 3 items passed, 5212 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS spinet_fft_grid_hotspots: 30 passed; not applicable: antenna, levels, faults, record

Its rows went into ``runs/signoff.csv`` in commit a92c19d, and the own checks
(scan flush of 17 chains with 12,327 flops, four-state power-up on RTL and
netlist, targets) passed on the same layout.

.. list-table:: Release 1.3 against release 1.4, 1000 MHz
   :header-rows: 1

   * - figure
     - goal
     - release 1.3 (spinet_fft_sat_passes)
     - release 1.4 (spinet_fft_grid_hotspots)
   * - setup WNS at SS, func
     - 0 or more
     - +29.9 ps
     - +29.9 ps
   * - hold WNS at FF, func and shift
     - 0 or more
     - +9.0 ps
     - +9.0 ps
   * - virus power in the z pass
     -
     - 59.31 mW
     - 59.32 mW
   * - worst static drop, VDD / VSS
     - 16.8 mV (2.4%)
     - 9.95 / 9.14 mV
     - 8.09 / 6.65 mV
   * - cells added, removed, resized, moved
     - 0 each
     -
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 3,700
     -
     - 2 (VDD and VSS)
   * - frozen: netlist, base layers, pins, pin order, outline, clock tree
     - no change
     -
     - no change in any

The flow's own timing at the finish stage gave +24.9 ps setup and +9.2 ps
hold at 1000 MHz, and +27.0 and +8.8 ps at 1200 MHz, on its own extraction;
sign-off's figures are in the tables.

The 1200 MHz grade's first two recorded runs, on commit 20a7152, both ended
early (What failed). Its third, ``make signoff GRADE=1200`` with
``SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone of commit 985ad1f with
an empty build folder, rebuilt the frozen and per-pass saturation revisions,
whose final DEFs matched ``runs/final_def.md5``, built the power-grid
revision (final DEF md5 708e0123..., as in development), and gave::

   PASS  frozen       6 of 6 items passed, 292 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1904 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS spinet_fft_1200_grid_hotspots: 30 passed; not applicable: antenna, levels, faults, record

The whole ``make signoff`` took 2,358 s. Its rows went into
``runs/signoff.csv`` in commit bf1a615, and the own checks passed on the
same layout. Commits between 20a7152 and 985ad1f change documents, records
and a picture script (``scripts/grid_picture.py``), none of which a build or
sign-off step reads.

.. list-table:: Release 1.3 against release 1.4, 1200 MHz
   :header-rows: 1

   * - figure
     - goal
     - release 1.3 (spinet_fft_1200_sat_passes)
     - release 1.4 (spinet_fft_1200_grid_hotspots)
   * - setup WNS at SS, func
     - 0 or more at 833 ps
     - +31.0 ps
     - +31.0 ps
   * - hold WNS at FF, func and shift
     - 0 or more
     - +8.8 ps
     - +8.8 ps
   * - virus power in the z pass
     -
     - 68.83 mW
     - 68.84 mW
   * - worst static drop, VDD / VSS
     - 16.8 mV (2.4%)
     - 11.42 / 11.14 mV
     - 9.77 / 8.19 mV
   * - cells added, removed, resized, moved
     - 0 each
     -
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 4,130
     -
     - 2 (VDD and VSS)
   * - frozen: netlist, base layers, pins, pin order, outline, clock tree
     - no change
     -
     - no change in any

The release runs, ``signoff run signoff/grid_hotspots.toml -D grade=G
--release -j 6`` through ``make grid-signoff`` with its own output folder,
ran on commit bf1a615 on the same final DEFs, the 1000 MHz one in a working
tree built by ``make grid`` and the 1200 MHz one in the recorded run's clone
moved to bf1a615::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft_grid_hotspots: 31 passed; not applicable: antenna, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft_1200_grid_hotspots: 31 passed; not applicable: antenna, levels, faults

They took 2,305 s and 2,182 s, and printed the recorded figures (setup
+29.9 and +31.0 ps, hold +9.0 and +8.8 ps, 59.32 and 68.84 mW).

DRC of the new metal
--------------------

Sign-off's DRC deck checks a sample of 170 of the die's 850 windows, drawn
from the run's name, the seed and the window and weighted by signal wires.
The new metal touches 306 windows, the whole south band of the die below
y = 88 um. ``scripts/drc_windows.py --changed`` maps them against the
windows that the recorded runs checked:

.. code-block:: text

   python3 scripts/drc_windows.py RUN --changed build/grid/flow/1_metal_shapes.txt --map
   spinet_fft_grid_hotspots: pass, 170 windows, 0 violations, 174455 stock markers, 170 windows not in the runs before
   changed: 306 windows hold added shapes, 137 of them checked, 169 unchecked

   ..0.........................0.....
   ...................0..............
   .............0....................
   ..................................
   .............0....................
   ..................................
   .....0............................
   ......................0........0..
   .......................0..........
   ..........................0.......
   0.0..0............................
   0.0...............................
   0.......................0....00...
   00.0......0........0....0.........
   .00.........0..........0..........
   0.0..........0...0................
   x0xxxxxxxxxxxxxxxxxxxxx0xxxxxxxxxx
   00xxx00x0xx00xxx0x00xxxx0xxxx0xxxx
   xx00x0x000x000xx00000000x000x0xxxx
   00000x0x0xxx0xxx0x00xx0x0000000xxx
   000x0x00000000xx000x0x0xxx00000xxx
   0x0000x0x00x0000xx00x00xxxx0000xxx
   xxx0000xx0xx0000x00xxxxx0000x0xxxx
   xxx0xx0x0xx000x00x0x00x00x00xx0xxx
   xxxx0x0xx0xxx0xxxxxxx00xx00x0xxxxx

The map is the 1000 MHz run's, north up, with 0 for a checked window and x for
a changed window left unchecked. The recorded run found no violation in its
170 windows, 137 of them among the 306 changed ones. The stock markers, which
the deck does not judge, rose from 148,351 to 174,455 with the new via arrays.
The 1200 MHz grade's drc check did not finish in either of its runs.

Drc-only runs with seeds 2 to 6 (``signoff run signoff/grid_hotspots.toml
-D grade=G --only drc --seed N -j 2``, each with its own output folder, 40 to
48 minutes each) ran on both grades' final layouts beside the release runs.
Each checked 170 windows and found 0 violations. With the default sample
(the 1000 MHz release run and the 1200 MHz recorded run), ``scripts/drc_windows.py
RUN SEED2 ... SEED6 --changed 1_metal_shapes.txt --map`` counts:

.. list-table:: Windows that hold new metal, checked by the samples
   :header-rows: 1

   * - grade
     - windows checked, all runs
     - changed windows checked
     - first checked by the default sample, then seeds 2 to 6
     - changed windows unchecked
   * - 1000 MHz
     - 378 of 850 (44.5%)
     - 251 of 306
     - 137, 54, 28, 17, 7, 8
     - 55
   * - 1200 MHz
     - 367 of 850 (43.2%)
     - 248 of 306
     - 137, 60, 24, 15, 7, 5
     - 58

The maps, north up, mark each window by the first run that checked it (0 for
the default sample, 1 to 5 for seeds 2 to 6), x for a changed window that no
run checked, and a dot for an unchanged window that no run checked.

1000 MHz:

.. code-block:: text

   ..01.5..............3..1....0.....
   .....5..........4..02.....5.....5.
   ......1......0..2.................
   115..2.3...5.....5.3............1.
   .....2.1.....0...22.........1.....
   3.........1.....3.2...3...........
   4....0.....4.....2......5.........
   .4....2...1.4....4....0........0..
   .....1....1..2........50..3.......
   ....23....5.....45........0.......
   020..0.5..11.....3............1...
   02013..2.....5..313...21......5...
   03...3......2......34...031..00...
   0040......0.1...5..0..430.........
   300.4..1....0...1......02.1.534...
   010.3........0...0.45..2.1...5....
   101xx15xxxxx5xx1x3x1xxx02xxxx41x3x
   0011x00x0x200122010011140535x01xxx
   2100102000400011000000001000x015xx
   0000010203320111020023010000000xxx
   000102000000002100010301x100000x5x
   03000010300100001100100x1150000xxx
   3x200003201200002001123x0000105x4x
   xx30120102100010010200100300110x2x
   xx31020x201130314122400x2002024xxx

1200 MHz:

.. code-block:: text

   ..01.5..............3..1....0.....
   .....5...........4.02.....5.....5.
   ......1......0..2.................
   .15..2.3...5.....5.3............1.
   .....2.......0...22.........1.....
   3.........1.....3.....3...........
   4....0...........2......5.........
   .4....2...1.4....4....0........0..
   ..........1..2........50..3.......
   0...23....5.....4.........0.......
   000....5..11.....3............1...
   00113..2.....5..3.3...21......5...
   12...3......2......34...031..00...
   0040......0.1...5..0..430....0....
   300.4..1........1......02.1.53....
   010.3........0...0.15..2.1...5....
   001xx1xxxxxx5xx1x3x1xxx02xxxx41x3x
   0111x00xx12011020100111402xx201xxx
   210010201040101100000000x0x04015xx
   0010010251120110020023010020000xxx
   00010300000100200001000xx000000x5x
   01040010300100000100100x1150000xxx
   3x00000320120030000413300000301xxx
   xx10120102101110010200100300110x2x
   xx310200201130x1002010031002024xxx

The changed windows left unchecked (column, row from the south-west corner;
x and y are about 10.0 and 9.76 um times column and row):

* 1000 MHz: 0,0 1,0 7,0 23,0 31,0 32,0 33,0 0,1 1,1 31,1 33,1 1,2 23,2 31,2 33,2 23,3 31,3 32,3 33,3 24,4 31,4 33,4 31,5 32,5 33,5 28,6 32,6 33,6 4,7 7,7 9,7 28,7 31,7 32,7 33,7 3,8 4,8 7,8 8,8 9,8 10,8 11,8 13,8 14,8 16,8 18,8 20,8 21,8 22,8 25,8 26,8 27,8 28,8 31,8 33,8
* 1200 MHz: 0,0 1,0 14,0 31,0 32,0 33,0 0,1 1,1 31,1 33,1 1,2 31,2 32,2 33,2 23,3 31,3 32,3 33,3 23,4 24,4 31,4 33,4 31,5 32,5 33,5 24,6 26,6 32,6 33,6 4,7 7,7 8,7 26,7 27,7 31,7 32,7 33,7 3,8 4,8 6,8 7,8 8,8 9,8 10,8 11,8 13,8 14,8 16,8 18,8 20,8 21,8 22,8 25,8 26,8 27,8 28,8 31,8 33,8

They lie mostly in the three east columns (x from 310 um), which the draw
seldom takes, and on the top row of the changed band (y 78 to 88 um), which
the new straps up to y = 96 um reach. Each seed
added fewer changed windows than the one before (8 and 5 at the sixth), so
covering the rest by seeds alone would take many more runs. New shapes copy
the grid's widths, spacings and via arrays, which the deck has passed in
every window checked.

What failed
-----------

* The first pair of recorded runs on commit 20a7152 was lost. The 1000 MHz
  run was killed by the kernel when the machine ran out of memory (two whole
  runs, four power-pass windows and two drc-only runs side by side), 27
  minutes in. The 1200 MHz run then stopped in its drc check when the disk
  filled with the power-pass runs' copies of the layout, after every other
  check had passed. The power-pass windows that were running stopped too and
  were run again. Both recorded runs were then started again from fresh
  clones, with no more than three power-pass windows beside them.
* The first drc-only seeds were stopped for the same reason; seeds 2 to 6 ran
  later on the release layouts (DRC of the new metal).
* The second 1200 MHz recorded run on commit 20a7152 was killed for memory
  during its exceptions check, after 21 checks had passed: a loop that
  raised the kill priority of the power-pass runs matched the recorded
  run's command line too. The third, on commit 985ad1f, ran with only
  drc-only runs beside it and passed (Sign-off).
* The hot-bin count of the 1200 MHz kept layout differs between the attempt
  run (4) and the recorded run (3) on the same final DEF (Before and after).
