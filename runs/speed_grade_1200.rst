The 1200 MHz speed grade
========================

The 1200 MHz grade is the same block as the default 1000 MHz grade: the same
RTL, outline, pins and pin order, macros and their places, power grid and
bumps, and the same flow with the same settings. Only the core clock's period
differs, 833 ps in place of 1000 ps (``make ... GRADE=1200``, ``flow/README.rst``,
Speed grades). The fabric clock (400 MHz), the shift clocks (100 MHz), the
uncertainties, derates and port budgets are those of the default grade.

This record follows the grade from placement to the whole sign-off run.
One run of the flow, with only the period changed, met 833 ps at every stage,
and the whole sign-off run on its layout passed (run record *Release 1.2
sign-off*). No second attempt was needed, so none of the fixes listed below
under "What would come next" was made.

Paths at placement
------------------

The worst paths of release 1.1 were the lane rotators' coefficient-to-product
multiplies and the split-scale-merge unit's multiplies, with ripple full
adders of the regular threshold voltage on them (run record *Worst paths of
the release 1.1 layout*). We read the placed design's worst paths at 833 ps
(``build/1200/flow/4_place_timing.rpt``, ideal clocks, SS, the flow's
estimate of the wires) before building the tree. The flow's placement repair
had already sized and swapped cells against the shorter period:

.. list-table:: Worst path of each group after placement and repair, SS, ideal clocks (ps)
   :header-rows: 1

   * - group (start to end)
     - 1000 MHz grade
     - 1200 MHz grade
   * - split-scale-merge, merge twiddle to merge product (``u_ssm/merge_w`` to ``merge_low``)
     - +37.2 (to ``merge_middle``)
     - +54.4
   * - grid port to the unpacker (``gout_ready`` to ``u_unpack/reading``)
     - not among the ten worst
     - +63.7
   * - lane rotator, coefficient to product (``u_lane/coefficient`` to ``product_*``)
     - +34.9
     - +65.9
   * - split-scale-merge, split input to split product (``u_ssm/split_x`` to ``split_high``)
     - not among the ten worst
     - +68.9
   * - split-scale-merge accumulator (``u_ssm/split_acc`` to ``x2_held``)
     - +29.2
     - not among the ten worst

Each group had room at placement: the repair met the shorter period with
more low and super-low threshold cells (SLVT 10.8% of the placed cells
against 5.6%, LVT 31.8% against 21.2%). The merge multiply's worst path is
730 ps from clock to data, of which a NAND2 with a fan-out of 18, an OA332
and two ripple full adders take 321 ps; the rest are AND, OA and majority
gates of the carry chain, all but two of them already LVT or SLVT. The placement thus left the period about 54 ps of room
against the tree's unshared delay and the wires, where release 1.1 had
29 ps at 1000 ps.

Stage by stage
--------------

Slacks are the flow's own (``build/1200/flow/*_summary.rpt``), at SS for
setup and FF for hold, with propagated clocks from the tree on and extracted
wires after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS FF (ps)
     - placed cells
     - SLVT share
     - cell area (um2)
   * - placement (ideal clocks)
     - +54.4
     -
     - 51,549
     - 10.8%
     -
   * - clock tree and repair
     - +20.1
     - +10.0
     - 53,060
     - 8.3%
     - 8,898.6
   * - global route
     - +21.8
     - -2.0
     - 53,060
     - 8.3%
     - 8,898.6
   * - global route, repaired
     - +19.0
     - +10.1
     - 53,651
     - 8.2%
     - 8,938.5
   * - detailed route
     - +27.0
     - +6.7
     - 53,651
     - 8.2%
     - 8,938.5
   * - ECO on extracted wires (final layout)
     - +27.0
     - +8.8
     - 53,769
     - 8.1%
     - 8,947.7

No stage overflowed at global route, and the router left no marker. Sign-off
timed the final layout at +31.0 ps of setup at SS and +8.8 ps of hold at FF;
its extraction gave 4.0 ps more setup slack than the flow's, as it gave
5.0 ps more on release 1.1 (+29.9 ps against the flow's +24.9 ps).

Against the default grade's final layout, the grade costs 2,142 more cells
(+4.1%), 251.8 um2 more cell area (+2.9%) and SLVT on 8.1% of the cells
against 5.9%, far below the 35% cap. The clock tree came out 12 ps longer
(422 ps mean arrival at SS against 410) with 56 ps of skew against 42; the
tree settings are the same, and the difference is the placement that the
repair changed.

The worst paths at sign-off
---------------------------

``scripts/worst_paths.py --grade 1200`` timed the recorded run's netlist and
parasitics again with OpenSTA, one session for each corner and mode::

    python3 scripts/worst_paths.py build/signoff/spinet_fft_1200 --grade 1200 --jobs 1 --out build/worst_paths1200

Its worst slacks equal sign-off's to 0.1 ps (setup +31.03 ps func SS and
+592.56 ps shift SS, hold +8.81 ps at FF in both modes). At 833 ps the timer
warns once in the func SS session that the core and fabric periods (833 and
2,500 ps) have no common period; every path between the two clocks is bounded
by the constraints' 1 ns ``set_max_delay``, which stands in for the period
there, and the script accepts that warning alone. The first run of the
script stopped on it, since it fails on any text it does not expect.

.. list-table:: Worst setup path of each group, SS, func (ps)
   :header-rows: 1

   * - group
     - slack
     - from, to
     - launch / capture clock latency
     - cells
   * - lane rotator
     - +31.0
     - ``g_lane[0].u_lane/coefficient[1][1]`` to ``product_low[1][12]``
     - 453.8 / 392.3, CRPR 54.1
     - 727.9, 18 cells, 7 of them FAx1; 4 SLVT, 10 LVT, 4 RVT
   * - split-scale-merge
     - +35.9
     - ``g_lane[0].u_ssm/merge_w[8]`` to ``merge_middle[13]``
     - 457.0 / 393.1, CRPR 53.8
     - 729.9
   * - grid pins
     - +49.9
     - ``gout_ready`` (400 ps input budget) to ``u_unpack/occupancy[1]``
     - - / 395.6
     - 253.5
   * - address
     - +81.2
     - ``u_addr/item_y[0]`` to ``infl_select``
     - 440.9 / 381.3
     - 690.1
   * - scan pins
     - +105.3
     - ``scan_in[14]`` to a lane register
     - - / 386.4
     - 209.2

Every other group has more than 120 ps. The worst hold path at FF is a
one-cell path between two of a lane's coefficient registers (+8.8 ps), and
the next a grid unpack register pair (+9.6 ps); the flow's hold repair
leaves each a little above the 8 ps of uncertainty, as in release 1.1.

The latencies are derated, the launch late and the capture early. On the
worst path the clock costs 7.4 ps once CRPR gives back the shared part
(453.8 less 392.3 less 54.1 ps); the rest of the period goes to the 727.9 ps
of cells, the 34.2 ps setup time and the 30 ps of uncertainty. The logic,
not the tree, sets the margin.

What would come next
--------------------

The grade met its period on the first run, so these were not needed. They
are the steps that the release 1.1 worst-path record named, in the order in
which they would be taken if a later change cost the margin:

* a Vt swap of the regular-threshold full adders on the multiplies' carry
  chains (SLVT is 8.1% of the cells, the cap 35%);
* the multipliers synthesised without the stock full-adder map, so that the
  carry chains map to faster gates;
* the lane's product register moved one stage into the multiply, where the
  lane's latency padding allows it without moving the schedule;
* a clock tree with less unshared depth to the multiply registers, since OCV
  charges 5% of the unshared part (7.4 ps on the worst path today).

Drop at the grade's power
-------------------------

At 1200 MHz the virus draws 68.80 mW in its z pass (sign-off's count) and
the worst static drop is 11.42 mV on VDD (1.63%) and 11.14 mV on VSS (1.59%),
against the limit of 2.4% (run record *Release 1.2 sign-off*).

``scripts/ir_map.py`` on the recorded run (``make ir-map GRADE=1200
IR_RUN=...``) splits the drop by group. The same script on the release run
(``build/signoff/release_1200``, on the layout rebuilt from the same commit)
gave the same figures:

.. list-table:: Drop by group in the virus's z pass, 1200 MHz grade (mV)
   :header-rows: 1

   * - group
     - pins
     - VDD worst
     - VDD p99
     - VSS worst
     - VSS p99
   * - last clock stages
     - 611
     - 10.90
     - 9.99
     - 11.14
     - 10.35
   * - surrounding logic
     - 37,163
     - 11.42
     - 9.81
     - 10.84
     - 9.84
   * - lane 0 rotator multipliers
     - 4,453
     - 9.10
     - 7.89
     - 10.80
     - 10.36
   * - lane 1 rotator multipliers
     - 4,346
     - 10.84
     - 10.23
     - 5.96
     - 5.63

On VDD the last clock stages stay below the surrounding logic at the worst
pin (10.90 against 11.42 mV), as in release 1.1. On VSS they do not: the
block's worst VSS point (11.14 mV) is at the clock leaf
``clkbuf_leaf_1__012706_`` at (23.5, 15.1) um, which sign-off's ir check
names; in the drop map the pin there is the rail pin of a filler beside that
leaf (23.4, 15.1 um). It lies 0.30 mV above the worst logic pin, and five
of the ten hottest 2 um bins on VSS are dominated by clock leaves, all in the
south-west corner between x = 22 and 40 um and y = 12 and 16 um. At the 99th
percentile the last stages lie 0.18 mV above the logic on VDD and 0.51 mV on
VSS (release 1.1: 0.08 and 0.36 mV). The clock-leaf hot spot that release
1.1 cleared at the worst pin therefore returns on VSS in this grade.

The cause is where the corner lies in the bump pattern, together with the
grade's higher current. The nearest VSS bumps to (23.5, 15.1) um are 50 um
east, at (73.4, 25) um, and 55 um north, at (23.4, 75) um, because the
checkerboard puts a VDD bump at (25, 25) um; the south-west corner is the
block's farthest point from VSS. Lane 0's rotator multipliers and the leaves
that clock them sit there, and at 1200 MHz each leaf draws 1.2 times its
1000 MHz current. The VSS map (``scripts/ir_map.py`` on the release run
``build/signoff/release_1200``, below; the recorded run's map was the same)
shows the corner as the block's one VSS peak. This is left open for the grade (README,
Open); the step that the release 1.1 record named, two-cut rail via stacks
under the last stages, is the next one, together with keeping leaves out of
the corner's first 16 um, which the tree builder does not do by itself.

.. image:: virus_ir_1200_VSS.png
   :width: 700

.. image:: virus_ir_1200_VDD.png
   :width: 700

The two maps show the drop in the virus's z pass at 1200 MHz by 2 um bin,
from the release run ``build/signoff/release_1200`` of commit 459c069
(``make ir-map GRADE=1200 IR_RUN=build/signoff/release_1200``).
