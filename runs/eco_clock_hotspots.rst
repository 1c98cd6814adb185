Clock-stage ECO (release 1.5)
=============================

Release 1.5 works on the last clock stages of the power-grid revision of each
grade. In the virus's z pass of release 1.4 they lay above the surrounding
logic's 99th percentile of static drop on both rails of both grades, and led
some of the ten hottest VSS bins. Release 1.4 had added M8 and M9 straps,
which lower a leaf and the logic around it together. This release uses the
other two means, second cuts in the supply via stacks beside each listed
stage and moving stages (cloning some) within their clusters, with timing
closed on the same database. The layout scripts are in
``eco/clock_hotspots/``, whose README gives the cut geometry, the stages and
the goals.

Drop figures come from sign-off's power and IR checks in the virus's z pass
(``signoff run CONFIG --only power,ir`` on a configuration that reads the
layout, or the recorded run), with the limits' 1.52 mW added to each SRAM.
The groups are those of ``scripts/ir_map.py``, as in the power-grid ECO's
record. Worst and p99 are the worst pin and the 99th percentile over each
group's supply pins.

Hot-bin count
-------------

The 1200 MHz release 1.4 layout had counted four VSS hot bins led by clock
leaves in its attempt run and three in its recorded run, on the same DEF.
Two power and IR runs of that DEF (``-j 2`` and ``-j 4``) wrote identical
power and voltage files, and both counted four. The ten hottest bins are
ranked by their worst pin, and the drop file gives pin voltages to 1 uV. The
tenth and eleventh bins both read 7.757 mV. The first, at x 244 to 246 and
y 14 to 16 um, is led by clkbuf_leaf_77 (66% of its logic power), the second,
at y 18 to 20 um, by lane 1's logic. ``np.argsort`` ordered the tie by the
rest of the array, so a change below 1 uV elsewhere in a run could swap them.
The recorded run's files were not kept, so its voltages could not be
compared, but the tie is enough to give either count.

``scripts/ir_map.py`` now ranks bins by drop and then by bin index, and adds
every bin within one step (1.5 uV) of the tenth to the list. With that the
release 1.4 counts are four at 1200 MHz, and five at 1000 MHz, whose tenth
and eleventh VSS bins lie 1 uV apart (5.997 and 5.996 mV, the eleventh led by
a clock leaf). Every count below uses the new ranking.

Scope
-----

``scripts/clock_scope.py`` on the release 1.4 runs lists every last clock
stage whose worst supply pin lies above the surrounding logic's 99th
percentile. The group's own 99th percentile falls between its fifth and
sixth hottest cells at 1000 MHz (588 stages) and its sixth and seventh at
1200 MHz (611), so all but about five must come down to the logic's figure.

.. list-table:: Last clock stages above the logic's 99th percentile, release 1.4 (mV)
   :header-rows: 1

   * - grade, rail
     - logic p99
     - stages p99
     - stages above
     - mean excess
     - mean stack part
   * - 1000 MHz VDD
     - 6.75
     - 7.12
     - 23
     - 0.25
     - 0.66
   * - 1000 MHz VSS
     - 5.55
     - 6.00
     - 33
     - 0.26
     - 0.65
   * - 1200 MHz VDD
     - 8.13
     - 8.62
     - 23
     - 0.39
     - 0.88
   * - 1200 MHz VSS
     - 7.09
     - 7.73
     - 31
     - 0.39
     - 0.82

The stack part is the drop in the single-cut stacks from the rails to M5 at
each listed stage, from ``scripts/ir_network.py`` and ``scripts/ir_split.py``
(their solutions matched the drop runs' strap and via currents within 0.44%
at the 99th percentile). One 1200 MHz VDD stage, clkbuf_leaf_27 at the west
edge (3.1, 77.5 um), has no M3 node within 3 um and no split. Every stage,
its excess, its local figure, its cluster box, its target and the estimates
are in ``runs/eco_clock_hotspots_cells_1000.tsv`` and ``_1200.tsv``.

The estimate of each means takes a stage's drop as the median of the logic
pins within 2.5 um (the regional part) plus its own part. A second cut saves
at most half the stack part. A move changes the regional part to that of the
target. A clone halves the own part of both cells.

.. list-table:: Estimated 99th percentile of the last clock stages against the logic's (mV, gap)
   :header-rows: 1

   * - grade, rail
     - cuts
     - moves
     - cuts and moves
     - with clones
   * - 1000 MHz VDD
     - +0.02
     - +0.25
     - -0.03
     - -0.03
   * - 1000 MHz VSS
     - +0.05
     - +0.25
     - -0.02
     - -0.03
   * - 1200 MHz VDD
     - +0.12
     - +0.31
     - -0.02
     - -0.02
   * - 1200 MHz VSS
     - +0.23
     - +0.44
     - +0.05
     - +0.05

The estimates of moves and clones were written before the first layout run,
with the cuts taken to save nothing, since the splits were still solving;
those gaps were +0.25, +0.25, +0.11 and +0.15 mV (1000 MHz) and +0.31,
+0.44, +0.21 and +0.26 mV (1200 MHz), so no means was expected to close the
gap. The splits came in during the first attempts' drop runs and before any
of their results. The table above includes them. Even then 1200 MHz VSS was
expected to stay 0.05 mV above, and every estimate assumed that a cut halves
the whole stack part, which the first attempt showed to be about twice too
high (below).

Three 1200 MHz stages carry paths within 20 ps of the worst setup slack
(clkbuf_leaf_34, 27 and 3 of lane 0's coefficient and product registers, at
27.4, 31.4 and 32.6 ps in the flow's timing against 27.0 ps worst). The
first 1200 MHz move and clone layouts lost 2.1 and 9.3 ps of setup on those
paths, so they keep their place and sinks and get the cuts alone
(``scripts/clock_slack.tcl``). No 1000 MHz stage comes within 20 ps.

Attempts
--------

Each attempt is a layout of ``make clock CLOCK_MEANS=...`` on the grade's
release 1.4 final database, judged by sign-off's power and IR checks and the
hot-spot script. Timing is the finish stage's, on extracted wires, against
release 1.4 in the same script (1000 MHz: setup +24.9 ps, hold +9.2 ps;
1200 MHz: +27.0 and +8.8 ps; sign-off's own figures are +29.9/+9.0 and
+31.0/+8.8 ps).

#. **Second cuts (kept).** Each listed stage's nearest stack of its net on each side
   on its own rail is rebuilt with two cuts (``eco/clock_hotspots/README.rst``).
   105 stacks at 1000 MHz and 104 at 1200 MHz (two skipped in the south pin
   strip), 25 and 36 signal nets rerouted, no cell moved.
#. **Moves.** Every listed stage moves to its target, 56 at 1000 MHz and 54
   at 1200 MHz (this layout predates the three held stages). 64 and 63 nets
   rerouted.
#. **Cuts, moves and clones.** The moves, then the cuts beside each
   stage's new place and beside each clone, then 32 clones at 1000 MHz and 31
   at 1200 MHz, each taking the sinks nearer to it. A first layout put the
   cuts at the stages' old places, which the layout picture showed (the cuts
   stage ran before the moves); the kept layout moves first.

.. list-table:: Last clock stages against the surrounding logic by attempt, virus z pass (mV)
   :header-rows: 1

   * - layout
     - VDD worst, stages / logic
     - VDD p99, stages / logic
     - VSS worst, stages / logic
     - VSS p99, stages / logic
     - hot bins led, VDD / VSS
     - rail worst, VDD / VSS
     - setup / hold, ps
   * - 1000 MHz, release 1.4
     - 7.46 / 8.09
     - 7.12 / 6.75
     - 6.21 / 6.66
     - 6.00 / 5.55
     - 0 / 5
     - 8.09 / 6.66
     - 24.9 / 9.2
   * - 1000 MHz, cuts
     - 7.19 / 8.10
     - 6.91 / 6.73
     - 5.99 / 6.65
     - 5.81 / 5.53
     - 0 / 3
     - 8.10 / 6.65
     - 24.9 / 9.2
   * - 1000 MHz, moves
     - 7.24 / 8.08
     - 7.02 / 6.73
     - 6.24 / 6.71
     - 5.92 / 5.51
     - 0 / 2
     - 8.08 / 6.71
     - 24.9 / 9.2
   * - 1000 MHz, cuts, moves, clones
     - 7.16 / 8.28
     - 6.89 / 6.77
     - 5.97 / 7.36
     - 5.82 / 5.57
     - 0 / 3
     - 8.28 / 7.36
     - 24.9 / 7.8
   * - 1200 MHz, release 1.4
     - 9.05 / 9.77
     - 8.62 / 8.13
     - 7.93 / 8.19
     - 7.73 / 7.09
     - 0 / 4
     - 9.77 / 8.19
     - 27.0 / 8.8
   * - 1200 MHz, cuts
     - 8.83 / 9.72
     - 8.45 / 8.10
     - 7.70 / 8.19
     - 7.49 / 7.07
     - 0 / 1
     - 9.72 / 8.19
     - 27.0 / 8.8
   * - 1200 MHz, moves
     - 9.78 / 10.00
     - 8.44 / 8.08
     - 7.89 / 8.24
     - 7.30 / 7.05
     - 0 / 1
     - 10.00 / 8.24
     - 24.9 / 8.1
   * - 1200 MHz, cuts, moves, clones
     - not measured
     -
     -
     -
     -
     -
     - 27.0 / 6.9

Every multiplier group stays below the logic at the worst pin and the 99th
percentile on both rails in every attempt (the script's full tables).

The cuts took 0.18 to 0.24 mV off the stages' 99th percentile, about half of
the estimate, since a stack carries the current of the logic along its rail
as well and the logic's figure falls a little too. The moves took 0.10 mV at
1000 MHz and 0.18 to 0.43 mV at 1200 MHz, but the 1200 MHz move layout moved
clkbuf_leaf_27 from the west edge into a worse place on VDD (9.78 mV) and
raised the rail's worst pin to 10.00 mV, over release 1.4's 9.77, and lost
2.1 ps of setup on lane 0's coefficient paths. The kept lists hold that
stage and two others in place for timing.

The third attempt brought the stages' 99th percentile closest to the
logic's at 1000 MHz, 0.06 mV (VDD) and 0.03 mV (VSS) closer than the cuts
alone, but raised the worst pin of both rails, VDD from 8.09 to 8.28 mV at
clkbuf_3_4 of clk_core's tree (52.4, 13.2 um) and VSS from 6.66 to 7.36 mV
beside clkbuf_3_2 (232.9, 27.0 um). The clones hang on the nets of those
upper buffers, and clkbuf_3_2 went from 28.3 to 39.1 uW with a moved leaf
(clkbuf_leaf_51, 10.3 uW) now beside it. The block drew 0.15 mW more in the
z pass (59.47 against 59.32 mW). This layout was signed off in a recorded
whole run of commit 52ea747 in a fresh clone (SIGNOFF PASS, 30 checks,
setup +29.9 ps, hold +7.8 ps, 56 cells moved, 32 added, 121 nets rerouted
against the goals of 56, 88 and 1,616, 0 DRC violations in the default
sample, own checks pass), and then set aside, since the release may make no
rail worse than release 1.4. Its rows were not committed to
``runs/signoff.csv``. The 1200 MHz layout of this attempt was built (timing
above, 51 moved, 31 clones and 3 hold buffers) but its power and IR run
stopped when the disk filled, and it was not run again.

The second cuts alone are kept on both grades. They change no cell, and their
final DEFs are byte for byte those of the measured attempts (md5 b22753dd...
at 1000 MHz and 37ff70fd... at 1200 MHz).

.. figure:: eco_clock_hotspots_1200.png
   :width: 700

   The third attempt's layout at 1200 MHz over lane 1's south-west corner
   (``scripts/eco_picture.py`` on the build of commit 0b6d0e4): moved stages
   in orange with their old places outlined, clones and hold buffers in red,
   two-cut stacks in black. ``eco_clock_hotspots_1000.png`` shows lane 0 at
   1000 MHz. The kept layout has the black stacks beside the stages' old
   places only, and no moved or added cell.

Local figure (each stage's drop against the median of the logic pins within
5 um, over the 585 and 609 to 610 stages that have logic that near), which no
attempt moved by more than 0.02 mV at the median:

.. list-table:: Local figure of the last clock stages (mV)
   :header-rows: 1

   * - layout
     - VDD median / p99 / worst
     - VSS median / p99 / worst
   * - 1000 MHz, release 1.4
     - +0.29 / +0.98 / +2.68
     - +0.30 / +1.55 / +2.09
   * - 1000 MHz, cuts
     - +0.27 / +0.98 / +2.68
     - +0.29 / +1.55 / +2.09
   * - 1000 MHz, moves
     - +0.28 / +0.98 / +2.69
     - +0.30 / +1.55 / +2.09
   * - 1000 MHz, cuts, moves, clones
     - +0.25 / +0.92 / +2.69
     - +0.27 / +1.53 / +2.09
   * - 1200 MHz, release 1.4
     - +0.33 / +1.42 / +2.07
     - +0.33 / +1.87 / +2.72
   * - 1200 MHz, cuts
     - +0.32 / +1.42 / +2.07
     - +0.33 / +1.87 / +2.73
   * - 1200 MHz, moves
     - +0.32 / +1.65 / +2.45
     - +0.32 / +1.87 / +2.72

The local 99th percentile and worst belong to stages outside the lanes'
hot corners, beside macros and the die's edges where little logic lies within
5 um, and no means touched them.

What stays above the logic
--------------------------

On the kept layout the last clock stages still lie above the surrounding
logic's 99th percentile on both rails of both grades, by 0.18 mV (VDD) and
0.28 mV (VSS) at 1000 MHz and 0.35 and 0.42 mV at 1200 MHz, against 0.37,
0.45, 0.49 and 0.64 mV in release 1.4. Their worst pins lie below the
logic's, every multiplier group lies below the logic, and clock leaves lead
three (1000 MHz) and one (1200 MHz) of the ten hottest VSS bins (five and
four in release 1.4). The cause is the regional drop of the lanes: after the
cuts, the listed stages' drop exceeds the median of the logic within 2.5 um
by about the stage's own current through its rail, and the logic's 99th
percentile is taken over the whole block. Moving stages within their
clusters reaches cooler logic by 0.1 to 0.4 mV but moves arrival times on
near-critical paths at 1200 MHz, and clones load the upper clock buffers,
which then become the rails' worst pins.

Sign-off
--------

The kept revision was not signed off in this release's session. Its
recorded whole run of ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a
fresh clone of commit c6eca6b stopped while building, when the machine's
disk filled (``cp: error copying build/grid/flow/3_finish.odb``), and no
release run was made. The checks that ran on the kept layouts are the
finish stage's router check (0 violations on both grades), its timing
(above, no loss against release 1.4 in the flow's timing), and the attempt
runs' power and IR checks (PASS: VDD 8.10 and VSS 6.65 mV at 1000 MHz,
9.72 and 8.19 mV at 1200 MHz). The routing, drc, lvs, frozen and goals checks
on two-cut stacks passed only in the third attempt's recorded run at
1000 MHz, which holds the same stack geometry at other places.

A second recorded run of the 1000 MHz grade, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in the same clone of commit c6eca6b after space was freed, ended with ``SIGNOFF PASS spinet_fft_clock_hotspots: 30 passed; not applicable: antenna, levels, faults, record`` (setup +29.9 ps, hold +9.0 ps, 59.32 mW, IR 8.10 mV). Its rows are in runs/signoff.csv. The 1200 MHz grade was not run.

``make check-final-defs-clock`` was seen to fail with one checksum changed
(``build/grid/final/spinet_fft.def: FAILED``) and with the release 1.4 rows
left out (``lacks a row of the grade``), and passes on the rebuilt
layouts.

What failed or went unchecked
-----------------------------

* No recorded or release run of the kept revision (disk full; see Sign-off).
* The 1200 MHz third attempt's drop was not measured.
* Power of every pass on the new layouts was started on the third attempt's
  layouts, mixed with the kept one when the build folders were renamed, and
  deleted unread; it was not run on the kept layouts.
* DRC of the windows that hold new cuts rests on the third attempt's default
  sample and one drc-only seed at 1000 MHz (0 violations), on other places
  of the same stack; no window of the kept layouts was checked.
* The estimates took a second cut to save half the stack part; measured, the
  cuts saved about half of that.
* The first clone layouts named each clone's net as the clone, which stopped
  sign-off's netlist reader, and the first [frozen] tables missed the
  registers moved to clones; both were mended before the recorded run.
