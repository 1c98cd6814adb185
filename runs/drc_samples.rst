DRC on further samples of windows
=================================

Sign-off's DRC deck checks a sample of 170 of the die's 850 windows on each
run. The windows are the die cut into 34 by 25, a little under 10 um each.

Release 1.1
-----------

On the release 1.1 layout (the one that commit f39e94a builds) the
drc check ran alone with five further seeds, each with its own output folder, on
a copy of the final DEF and GDS whose COMPONENTS to NETS sections have the
same checksum as the release clone's:

.. code-block:: text

   signoff run build/exp/final.toml --only drc --seed N -j 3 --out build/signoff/drc11_seedN

``build/exp/final.toml`` is ``signoff/spinet_fft.toml`` with the layout read
from that copy. ``scripts/drc_windows.py`` places each window from the small
shapes in its GDS and counts the distinct windows over the runs. It stops
when two window files of one run land in the same window, which it did once
while it still assumed windows of exactly 10 um, so the grid now comes from
the die.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - violations
     - stock markers, not judged
     - time at -j 3
   * - recorded run and release run (default seed)
     - 170
     - 170
     - 0
     - 148,497
     -
   * - seed 2
     - 170
     - 78
     - 0
     - 149,695
     - 72 min
   * - seed 3
     - 170
     - 46
     - 0
     - 149,611
     - 92 min
   * - seed 4
     - 170
     - 39
     - 0
     - 147,507
     - 89 min
   * - seed 5
     - 170
     - 21
     - 0
     - 149,066
     - 79 min
   * - seed 6
     - 170
     - 26
     - 0
     - 147,881
     - 77 min

Together the six samples checked 380 of the 850 windows (44.7%), and none
holds a violation of a rule that sign-off judges. The release run drew the
same 170 windows as the recorded run. The map below marks each window by the
first run that checked it, 0 for the default sample and 1 to 5 for seeds 2
to 6, north at the top. Dots are windows that no run checked.

.. code-block:: text

   ..01.5..............3..1....0.....
   .....5..........44.02.....5.....5.
   ......1......0..2.................
   115..2.3...5.....5.3............1.
   .....2.1.....0...22.........1.....
   3.........1.....3.2...3...........
   4....0.....4.....2......5.........
   .4....2...1.4....4....0........0..
   .....1....1..2........50..3.......
   ....23....5.....45........0.......
   320..0.5..11.....3............1...
   02013..2.....5..313...21......5...
   03...3......2......34...031..00...
   0040......0.1...5..0..430.........
   300.4..1....0...1......02.1.534...
   010.3.....3..0...0.45..2.1...5....
   101..15.....5..1.3.1...02....41.3.
   0011.00.0.200122010011140535.01...
   2100102000400011000000001000.015..
   0000010203320110020023010000000...
   000102000000002100010301.100000.5.
   03000010300100001100100.1150000...
   3.200003201200002001123.0000105.4.
   ..30120102100010010200100300110.2.
   ..31020.201130314122400.2002024...

We meant to cover 95% of the windows and did not. The draw favours windows
with many shapes. Each seed took about 135 to 140 of its 170 windows from the
bottom eight rows (the pin strip and the logic band), most of which the first
three samples had already covered, and about 30 from the 600 windows over
the macros and the channels. At that rate 95% would take about 45 seeds, and
each seed cost about 4 core-hours here, so the draws stopped at five. The windows
left unchecked lie mostly over the macros and in the channels, where the
layout holds the macros' LEF pins, the M5 to M9 grid and the channel rows,
and a few at the west and east ends of the logic band. They remain unchecked.

Release 1.0
-----------

On the final layout (commit c429322) the drc check ran
alone with two further seeds, each with its own output folder, so that more
of the die is covered:

.. code-block:: text

   signoff run build/exp/try2.toml --only drc --seed 2 -j 2 --out build/signoff/drc_seed2
   signoff run build/exp/try2.toml --only drc --seed 3 -j 2 --out build/signoff/drc_seed3

``build/exp/try2.toml`` is ``signoff/spinet_fft.toml`` with the layout read
from a copy of the final DEF and GDS, so that the runs could go on while the
flow was used for other work. ``scripts/drc_windows.py`` places each window
from the small shapes in its GDS and counts the distinct windows over the
runs.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new windows
     - violations
     - stock markers, not judged
   * - release run (default seed)
     - 170
     - 170
     - 0
     - 135,230
   * - seed 2
     - 170
     - 78
     - 0
     - 139,015
   * - seed 3
     - 170
     - 46
     - 0
     - 138,054

Together the three samples checked 294 of the 850 windows (35% of the
die), and none of them holds a violation of a rule that sign-off judges.
The stock markers, in rules that the PDK's stock blocks also break, grew
from 97,419 on the layout of commit cbcdc18 to 135,230 in the release run's
sample, mostly in V7.M8.AUX.2 (32,949 to 69,658), which the via arrays of the
doubled M8 pairs add. Sign-off does not judge these rules, and the chip's
DRC will meet the same markers inside the block.

The fakeram7_2048x39 macros have no layout in the PDK and are checked as
black boxes by their LEF pins in every sample. The windows not drawn by any
of the runs were not checked.
