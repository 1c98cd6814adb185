Clock-stage ECO
===============

The third ECO on the released block works on the last clock stages, the
leaf buffers that drive register and SRAM clock pins. In the virus's z pass
of release 1.4 they lie above the surrounding logic's 99th percentile of
static drop on both rails of both grades, and lead some of the ten hottest
VSS bins. Release 1.4 added M8 and M9 straps, which lower a leaf and the logic
around it together. This ECO uses the two other means: a second cut in the
supply via stacks beside each listed stage, and moving the stages (and
cloning some) within their clusters. It starts from the grade's power-grid
revision (release 1.4).

Scope
-----

``scripts/clock_scope.py`` reads the release 1.4 power and drop run of a
grade and lists every last clock stage whose worst supply pin lies above the
surrounding logic's 99th percentile, on each rail. For each it gives the
excess, the drop against the median of the logic pins within 5 um, and a
target: the point of the cluster's box (the stage and its sinks, kept above
the clock tree's band under the lowest M8 pair) where the logic's median drop
within 2.5 um is lowest, outside the rail's hot bins. Where the second cuts
and the move together still leave a stage above the logic, a clone goes to
the best point at least 3 um from the target, and the sinks nearer to it move
to the clone. A stage whose registers carry a path within 20 ps of the
layout's worst setup slack, or 2 ps of its worst hold slack
(``scripts/clock_slack.tcl``), keeps its place and sinks and gets the cuts
alone, since a move shifts its arrival by a few ps.

The lists in ``lists/1000`` and ``lists/1200`` are that script's output, and
``lists/none`` holds the empty lists that an attempt without a means reads.

.. list-table::
   :header-rows: 1

   * - grade
     - listed stages, VDD / VSS
     - moved
     - cloned
     - kept in place for timing
   * - 1000 MHz
     - 23 / 33
     - 56
     - 32
     - none
   * - 1200 MHz
     - 23 / 31
     - 51
     - 31
     - 3 (clkbuf_leaf_3, 27 and 34 of lane 0's coefficient registers)

Second cuts
-----------

Each rail has a single-cut stack (VIA23, VIA34, VIA45) at every M5 strap of
its net. The V4 cut sits in the middle of the 0.12 um strap, and a second
cut 0.058 um away at the deck's V4 spacing would leave the strap, so the
stack is rebuilt in place rather than added to. ``cuts.tcl`` removes the
old stack at the nearest strap of the cell's net on each side of the cell,
and builds:

* two V4 cuts 0.058 um apart in a via ``VIA45_PAIR``, as the grid's own
  two-cut VIA45 over the macros, 0.019 um inside the strap on each side,
* an M4 bar 0.024 um high and 0.117 um long over both columns, its ends
  0.011 um past the outer V3 and V4 cuts,
* two columns of VIA23 and ``VIA34_LANDING`` on the M3 tracks either side of
  the track nearest the strap's middle, 0.072 um apart. ``VIA34_LANDING`` is
  VIA34 with an M3 landing of 0.018 by 0.038 um, which meets the M3 minimum
  area. The landing lies inside the via, because the placement check takes a
  supply wire on M3 over a cell for a blocked layer.

The comments in ``cuts.tcl`` give the rule behind each dimension. The stage
also lists the signal nets that the new shapes come within a rule's spacing
of, which the route stage clears and routes again.

Stages
------

``make clock`` builds, with a database for each stage:

#. ``place.tcl``, the moves and clones, with every other cell locked and the
   fillers taken out and put back,
#. ``cuts.tcl``, the second cuts beside each listed stage's new place and
   beside each clone (``lists/G/cuts_both.tsv``),
#. ``route.tcl``, the nets of the moved and cloned cells and the cut nets,
   cleared and routed incrementally,
#. ``repair.tcl``, hold repair on the data side aimed at the start's hold
   slack less 2 ps,
#. ``finish.tcl``, the final database, DEF and netlist, timing of both modes
   at the slow and fast corners, and the lists of moved and added cells. It
   stops on any routing violation, and on a loss of over 2 ps of setup or
   hold slack against the start in either mode.

``CLOCK_MEANS=vias`` or ``move`` builds the other two attempts in folders of
their own.

Goals
-----

The goals in the revision's sign-off configuration were set before its first
layout run:

* cells moved at most the moved stages of the lists,
* cells added at most the clones and one hold buffer for each moved or cloned
  stage's cluster,
* no cell removed or resized,
* nets rerouted at most two for each moved stage, clone and hold buffer, the
  signal nets with wires on M2 to M5 within 3.2 um along and 0.35 um across
  the rails of each listed stage (``scripts/grid_nets_estimate.py`` on the
  release 1.4 DEF), VDD and VSS, and a fifth more for neighbours and one
  rerun.

.. list-table::
   :header-rows: 1

   * - grade
     - cells moved
     - cells added
     - nets near the cuts
     - nets rerouted
   * - 1000 MHz
     - 56
     - 32 + 56 = 88
     - 1,056
     - (112 + 64 + 112 + 1,056 + 2) x 1.2 = 1,616
   * - 1200 MHz
     - 54
     - 32 + 54 = 86
     - 1,082
     - (108 + 64 + 108 + 1,082 + 2) x 1.2 = 1,637

The 1200 MHz goals were set on the first lists, before the three stages on
near-critical paths were held in place, which only lowers the counts.
