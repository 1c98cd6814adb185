IR hot spots
============

Release 1.1 adds the section on the last clock stages below. The sections
before it record release 1.0.

Sign-off's drop check takes the virus's z pass, its highest-power pass
(``runs/power_passes.rst``). On the signed-off layout of commit cbcdc18 that
window gave 14.38 mV on VDD (2.05% of the supply) and 13.06 mV on VSS, against
the limit of 16.8 mV (2.4%). ``scripts/ir_map.py`` draws the drop map of each
rail and attributes every supply pin to its unit by ``scripts/units.py``,
which follows the netlist from each cell to the registers that it feeds. The
multiplier groups are the cones and registers of the lanes' rotations and of
the split-scale-merge units, and the last clock stages are the cells that
drive register or SRAM clock pins.

Two hot regions showed, and each had a cause in the power grid:

* **The band below the first bump row.** In the z pass the hottest bins on
  both rails lay in the bottom 15 um of the logic band, over lane 1 (VDD,
  x = 260 to 276 um) and lane 0 (VSS, x = 36 to 44 um), with lane clock
  leaves among them. The map was flat across those bins, so the drop came
  from the distance to the feed and not from single cells. The M8 pairs ran
  only under the bump rows and halfway between them, the first at y = 23.4
  and 26.6 um, so the band below them was fed along M7 alone.
* **The ends of the macro channels.** Over the virus's whole run, with the
  banks idle for half of it, every one of the ten hottest bins lay at an end
  of a channel, below the macro row or at the top of the core, beside a clock
  buffer. In each channel the rows stop at the macros' 2 um halo, and the M5
  straps nearest the two macro edges fall just outside the rows (at
  297.81 um, against rows that start at 298.02 um beside bank6), so the
  rails along each side of a channel were fed from one end, 5.4 um away. The
  tree builder also packs the last clock stages at the channel mouths among
  the bank input registers.

Three changes followed, in the power grid and clock tree scripts:

* M8 pairs at every quarter of the bump pitch (12.5 um) instead of every
  half, which puts a pair 8.7 um above the core's bottom edge. M8 carries no
  signals, so this costs no routing track.
* Short M5 straps where a rail runs past its last strap, which the grid
  generator adds at the rail ends on each side of every channel (ten straps).
* Four free sites on each side of every cell that drives register or SRAM
  clock pins, kept through the placements after the tree is built.

The multipliers were not hotter than the logic around them in either map,
so no straps were added over them. Straps there would only have taken M5 to
M7 tracks from the crossbar.

Before and after
----------------

The drop figures are from sign-off's power and IR checks in the virus's z
pass, on the two final layouts, with the present limits (2.3 mW added to each
SRAM). The worst and 99th-percentile figures are over the supply pins of
each group's cells. Timing and cells come from the whole sign-off runs on
each layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before (cbcdc18)
     - after (c429322)
   * - virus power in the z pass
     - 66.98 mW
     - 66.63 mW
   * - worst drop, VDD
     - 14.38 mV (2.05%) at (268.0, 4.1) um, a lane 1 clock leaf
     - 10.97 mV (1.57%) at (269.2, 5.1) um, a lane 1 clock leaf
   * - worst rise, VSS
     - 13.06 mV (1.87%) at (43.5, 4.3) um, a lane 0 clock leaf
     - 10.74 mV (1.53%) at (35.2, 7.6) um, a lane 0 clock leaf
   * - lane 0 rotator multipliers, worst VDD / VSS
     - 8.90 / 12.87 mV
     - 8.32 / 10.04 mV
   * - lane 1 rotator multipliers, worst VDD / VSS
     - 12.24 / 7.38 mV
     - 9.16 / 7.00 mV
   * - lane 0 split-scale-merge multipliers, worst VDD / VSS
     - 8.19 / 5.94 mV
     - 6.42 / 4.93 mV
   * - lane 1 split-scale-merge multipliers, worst VDD / VSS
     - 7.47 / 6.76 mV
     - 5.86 / 4.67 mV
   * - last clock stages, worst VDD / VSS
     - 14.38 / 13.06 mV
     - 10.97 / 10.74 mV
   * - last clock stages, 99th percentile VDD / VSS
     - 13.00 / 12.18 mV
     - 10.29 / 10.17 mV
   * - surrounding logic, worst VDD / VSS
     - 14.24 / 12.96 mV
     - 10.85 / 10.74 mV
   * - surrounding logic, 99th percentile VDD / VSS
     - 11.99 / 11.14 mV
     - 8.91 / 8.68 mV
   * - SRAM supply points, worst VDD / VSS
     - 4.46 / 4.54 mV
     - 3.59 / 3.43 mV
   * - global-route overflow, M5 to M7
     - 0
     - 0 (one gcell over on M4, routed clean)
   * - M5 / M6 / M7 use in the five channel mouths
     - 12.8 / 16.7 / 4.9%
     - 12.2 / 19.7 / 3.4%
   * - M5 / M6 / M7 use in the south pin strip
     - 3.1 / 7.4 / 0.4%
     - 2.6 / 9.2 / 0.4%
   * - M5 / M6 / M7 use in the logic band
     - 7.7 / 11.5 / 2.2%
     - 6.5 / 11.4 / 2.4%
   * - setup WNS at SS, func / shift
     - +36.7 / +641.5 ps
     - +35.4 / +650.0 ps
   * - hold WNS at FF, func / shift
     - +10.3 / +10.3 ps
     - +10.1 / +10.1 ps
   * - placed cells
     - 51,910
     - 51,461

The worst drop fell by a quarter on VDD (14.38 to 10.97 mV) and by a
sixth on VSS (13.06 to 10.74 mV), and the block now takes 65% of the limit
instead of 86%. The multipliers stay below the surrounding logic on both
rails. The last clock stages are not fully cleared. Their worst pin is
0.12 mV above the surrounding logic's worst on VDD and equal on VSS, and at
the 99th percentile they sit about 1.4 mV above it, because the clock leaves
of the lanes' gated clocks are placed in the band below the first bump row,
where the whole band is hottest, and each draws 30 uW. Spreading them
further, or strapping that band more densely on M5 to M7, was not tried in
this release.

Routing use is the routed signal length over the track capacity that the
supply wires leave (``scripts/route_usage.py``, regions found from the
macros and the core). The channel-end straps take 2.5% of the M5 capacity
in the channels. The crowded bank2 to bank3 mouth went from 29.4% to 40.3%
use on M6 with the new placement, while M5 and M7 use there stayed level.
The south pin strip and the logic band, where the 260 grid pins and the
crossbar run, kept their straps and their use.

The channel ends
~~~~~~~~~~~~~~~~

The channel-end straps and the clock stage spacing were judged first, on
the virus's whole run (``--only power,ir`` with no window), since that map
showed the channel ends. On the layout of commit 229621b, before the M8
change, the worst drop fell from 9.15 to 5.78 mV on VDD and from 7.53 to
6.63 mV on VSS, and the last clock stages' worst from 9.15 to 5.49 mV on VDD,
below the surrounding logic's 5.78 mV.

The last clock stages
---------------------

The 1.0 layout left the last clock stages hotter than the logic around them.
In the sign-off window their worst pin was 0.12 mV above the surrounding
logic's on VDD and level with it on VSS, and at the 99th percentile they sat
1.4 mV above it on both rails. We looked first at how the hot band is fed and
then at where and why the tree builder put its leaves there.

Cause
~~~~~

* **The feed.** The worst VDD pin, a lane 1 leaf at (269.2, 5.1) um, lies
  43 um east of the nearest VDD bump of the first row (226.6, 25) um and
  70 um below the second row's (276.6, 75) um. The worst VSS pin, a lane 0
  leaf at (35.2, 7.6) um, lies as far from its own bumps. The drop rises
  smoothly over tens of microns there, which is the lanes' current spreading
  through the M7 to M9 mesh. The lowest M8 pair starts 8.7 um above the
  core's south edge, so the band below it is fed along the M7 straps alone,
  and the 3 um south pin strip inside it along the M5 straps alone, one of
  each net every 5.4 um. Each rail reaches M5 through single-cut via stacks
  (V2, V3 and V4, about 46 ohm a stack), one for each strap that crosses it.
* **The leaves.** The tree builder filled its leaf clusters up to 64 sinks.
  The 318 leaves drove 38 sinks on average and drew 20 to 26 uW each
  (BUFx12f and BUFx16f), and each sits at the middle of its sinks. The 260
  grid ports each have a register at the pin, so the leaves of those
  registers landed in the south pin strip and the band above it, inside the
  lanes' hot regions.
* **What the map shows.** Against the median of the logic within 4 um, a
  leaf's pin was 0.77 mV higher on average and 1.4 to 1.8 mV higher for the
  hottest leaves. That is the leaf's own current through 2 to 3 um of M1
  and M2 rail and one via stack. The regional drop is shared with the logic
  beside it, so the excess is what put the leaves above the logic.

Attempts
~~~~~~~~

Each attempt was taken through routing and the ECO stage and judged by
sign-off's power and IR checks alone, in the z-pass window with the limits'
1.52 mW on each SRAM (``signoff run ... --only power,ir`` on a copy of the
layout). The first three still had the south pins moved off the new M5
straps, which the final layout undoes. The figures are the worst and 99th
percentile over each group's supply pins, as ``scripts/ir_map.py`` reports
them.

.. list-table:: Last clock stages against the surrounding logic (mV)
   :header-rows: 1

   * - layout
     - leaves
     - VDD worst, stages / logic
     - VDD p99, stages / logic
     - VSS worst, stages / logic
     - VSS p99, stages / logic
   * - 1.0 (commit c429322)
     - 318
     - 10.87 / 10.76
     - 10.21 / 8.81
     - 10.65 / 10.65
     - 10.08 / 8.60
   * - second M5 set, clusters of 24 sinks
     - 571
     - 9.97 / 9.90
     - 9.11 / 8.15
     - 9.64 / 9.58
     - 8.98 / 8.32
   * - second M5 set, clusters of 16 sinks
     - 869
     - 10.06 / 10.02
     - 9.37 / 8.36
     - 9.88 / 9.88
     - 9.02 / 8.58
   * - clusters of 24, stages lifted onto the row above the band
     - 571
     - 9.30 / 9.31
     - 8.80 / 8.08
     - 9.20 / 9.36
     - 8.88 / 8.30
   * - clusters of 24, stages shifted up by the band's depth (final)
     - 588
     - 8.72 / 9.95
     - 8.49 / 8.41
     - 8.89 / 9.14
     - 8.47 / 8.11

* Smaller clusters cut a leaf's power from 20 to 26 uW to about 11 uW and,
  with the second M5 set, its excess over the logic within 4 um from 0.77 to
  0.32 mV on average. The hottest leaves were still in the south pin strip,
  where the second set does not reach, 1.0 to 1.7 mV above their neighbours.
* Clusters of 16 sinks halved the leaf power again but put 50% more leaves
  into the hot regions and added 40 ps of insertion delay. The 99th
  percentile rose, so clusters of 24 were kept.
* Lifting every stage below the lowest M8 pair onto the first row above it
  cleared the worst pin but lined the lifted leaves up on one pair of rails,
  1.0 to 1.3 mV above their neighbours.
* Shifting them up by the band's depth keeps them spread over as many rows
  as before. That is the final layout.

Before and after
~~~~~~~~~~~~~~~~

"Before" is the layout of release 1.0 judged with today's limits (1.52 mW on
each SRAM), so that the two columns differ only by the layout. "After" is the
recorded whole run of release 1.1 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone, layout of commit f39e94a), which the release run then
repeated. Routing use is from ``scripts/route_usage.py``, with the south pin
strip taken 10 um deep as before.

.. list-table::
   :header-rows: 1

   * - figure
     - before (1.0 layout)
     - after (1.1 layout)
   * - virus power in the z pass, of which the clock tree
     - 58.83 mW, 5.01 mW
     - 59.28 mW, 5.40 mW
   * - worst drop, VDD
     - 10.87 mV (1.55%), a lane 1 clock leaf at (269.2, 5.1) um
     - 9.95 mV (1.42%), a lane 1 delay-line register at (273.0, 2.4) um
   * - worst rise, VSS
     - 10.65 mV (1.52%), a lane 0 clock leaf at (35.2, 7.6) um
     - 9.14 mV (1.31%), a lane 0 delay-line register at (38.7, 2.7) um
   * - last clock stages, worst VDD / VSS
     - 10.87 / 10.65 mV
     - 8.72 / 8.89 mV
   * - surrounding logic, worst VDD / VSS
     - 10.76 / 10.65 mV
     - 9.95 / 9.14 mV
   * - last clock stages, 99th percentile VDD / VSS
     - 10.21 / 10.08 mV
     - 8.49 / 8.47 mV
   * - surrounding logic, 99th percentile VDD / VSS
     - 8.81 / 8.60 mV
     - 8.41 / 8.11 mV
   * - lane 0 rotator multipliers, worst VDD / VSS
     - 8.10 / 9.95 mV
     - 7.02 / 8.84 mV
   * - lane 1 rotator multipliers, worst VDD / VSS
     - 9.05 / 6.85 mV
     - 8.53 / 5.09 mV
   * - last clock stages, count and power of the hottest
     - 318, 20 to 26 uW
     - 588, about 11 uW
   * - M5 / M6 / M7 use in the south pin strip
     - 2.6 / 9.2 / 0.4%
     - 3.4 / 6.7 / 1.1%
   * - M5 / M6 / M7 use in the logic band
     - 6.5 / 11.4 / 2.4%
     - 8.3 / 11.3 / 2.5%
   * - M5 tracks taken by straps in the logic band
     - 10.6%
     - 20.8%
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at SS, func / shift
     - +35.4 / +650.0 ps
     - +29.9 / +628.0 ps
   * - hold WNS at FF, func / shift
     - +10.1 / +10.1 ps
     - +9.0 / +9.0 ps
   * - placed cells
     - 51,461
     - 51,627

On both rails the last clock stages are now below the surrounding logic at
the worst pin, by 1.23 mV on VDD and 0.25 mV on VSS, and the block's worst
drop fell by 0.9 mV on VDD and 1.5 mV on VSS. At the 99th percentile the
stages are still above the surrounding logic, by 0.08 mV on VDD and 0.36 mV
on VSS, against 1.4 mV before. The goal is met at the worst pin and missed at
the 99th percentile.

What limits it
~~~~~~~~~~~~~~

The hottest leaves now sit at y = 11 to 22 um in the lanes' hot regions,
lane 1 on VDD (x = 262 to 280 um) and lane 0 on VSS (x = 28 to
37 um), among the rotator registers. Each is still 0.3 to 0.7 mV above the
median of the logic within 4 um. That is its own 11 uW through the rails and
the single-cut via stacks, which the second M5 set halved but could not
remove. The surrounding logic's 99th percentile spans the whole block, most
of it in cooler places, so a leaf in the hottest region needs a pin lower
than its own neighbours' to fall below it. The next steps would be via stacks
of two cuts from the rails to M5 under the last stages, and M6 and the second
M5 set in the pin strip, whose rows now hold the block's worst pins. Both
change the grid's via and pin-strip rules and were not tried in this
release.

The 3 um south pin strip is now the block's hottest place on both rails. Its
rows hold the grid ports' registers and input buffers and are fed along the
first M5 set alone, one strap of each net every 5.4 um.

.. image:: virus_ir_VDD.png
   :width: 700

.. image:: virus_ir_VSS.png
   :width: 700

Not checked
-----------

* The drop is static. Dynamic drop at the clock edge, where the last stages
  switch together, was not analysed.
* The SRAMs' current enters at one point for each macro in the drop run, so
  the map shows nothing of the drop along their own M4 rails.
