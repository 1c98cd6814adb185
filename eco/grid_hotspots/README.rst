Power-grid ECO
==============

The second ECO on the released block adds supply metal over the two south
corners of the logic band, where the virus's drop is highest and where the
lanes' rotator multipliers and many last clock stages sit. It starts from the
grade's per-pass saturation revision (release 1.3) and changes metal only: no
cell is added, removed, resized or moved, and the fill stays.

Why the corners
---------------

The drop at the hot pins of release 1.3 was split by layer with
``scripts/ir_network.py`` and ``scripts/ir_split.py``
(``runs/eco_grid_hotspots.rst``). At each of them 76 to 87% of the drop lies
at M9's node nearest the pin, that is along the mesh from the bumps to the
corner, and most of the rest in the single-cut via stacks from the rails to
M5. The south-west corner is 50 um from its nearest VSS bump of the first row,
at (73.4, 25) um, and 60 um below the one at (23.4, 75) um. The south-east
corner lies halfway between the VDD bumps at (226.6, 25) and (326.6, 25) um
and 60 um below the one at (276.6, 75) um. The release 1.3 grid gives each
rail one M8 strap every 12.5 um and one M9 strap every 50 um there.

What is added
-------------

Between the core's south edge and y = 82 um, which holds the logic band below
the SRAMs:

* one M8 strap in the middle of each gap between two of the grid's M8 pairs,
  seven gaps in all. In the south-west the gaps take VSS as far as
  x = 96 um, and in the south-east VDD from x = 224 um, so the hot rail of
  each corner has twice the grid's M8 straps toward its first-row bumps. In
  between, the gaps alternate, VSS in three and VDD in four,
* M9 straps of both rails over both lanes, VSS at x = 17.0, 30.6, 36.6, 42.6
  and 217.0 to 248.6 um (five), and VDD at x = 50.0 to 68.6 um (four) and
  257.4 to 283.2 um (four). They carry the lanes' current north to the
  second-row bumps and cross every M8 strap of their rail on the way,
* the grid's own via arrays at every new crossing of a rail with itself
  (M7 to M8 and M8 to M9), about 195 M7 to M8 and 105 M8 to M9 arrays for
  each rail.

Every new strap is 1.6 um wide like the grid's, since the deck caps M8 and M9
at 2.0 um. The M8 straps keep 3.05 um to the pairs on either side, and the M9
straps at least 2.4 um to the grid's pairs. Segments of the two rails in one
gap stop 4 um apart. The metal stage stops on any new strap within 1 um of
another rail's shape on its layer. M8 and M9 carry no signals, so no signal
net is cut. The entries and centres are in ``settings.tcl``.

The new straps are not pins, and the chip's bumps still land on the grid's M9
pins alone. The LEF abstract obstructs every layer over the whole block
already, so it does not change.

This is the third of three layouts. The first doubled only the hot rail's M8
and M9 in each corner, and the hot spots moved to the other rail of each lane.
The second spread both rails' M8 over the whole band and cooled the logic
everywhere, which left the corners hottest again.

Stages
------

``make grid`` builds each stage from the grade's release 1.3 final database,
with a database of its own:

#. ``metal.tcl`` adds the straps and vias and lists the added shapes and the
   signal nets that they cut,
#. ``route.tcl`` clears and routes the cut nets again, and once more those
   left with violations,
#. ``finish.tcl`` writes the final database, DEF and netlist and times both
   modes at the slow and fast corners on extracted wires,
#. the GDS and the views follow as for the other revisions.

Goals
-----

The goals in the revision's sign-off configuration were set before its first
layout run. Cells added, removed, resized and moved are 0, since the ECO is
metal only.

Rerouted nets are bounded by all means that the plan allows in the hot
corners, not only the first. Via stacks from the rails to M5 and short M5 or
M6 straps would cut signal wires on M2 to M6 in two boxes that hold the hot
bins of both grades, x = 14 to 48 um and 252 to 284 um, y = 2 to 22 um.
``scripts/grid_nets_estimate.py`` counts the signal nets with wires there:

.. list-table::
   :header-rows: 1

   * - grade
     - nets in the boxes
     - with VDD and VSS
     - with one rerun (10%)
     - goal
   * - 1000 MHz
     - 3,362
     - 3,364
     - 3,700
     - 3,700
   * - 1200 MHz
     - 3,750
     - 3,752
     - 4,127
     - 4,130

The rerun allowance covers the nets that the router clears again around those
it leaves with violations. With M8 and M9 alone the count is 2, the two
supply nets.
