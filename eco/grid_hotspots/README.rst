Power-grid ECO
==============

The second ECO on the released block adds supply metal over the two south
corners of the logic band, where the virus's drop is highest and where the
lanes' rotator multipliers and many last clock stages sit. It starts from the
grade's per-pass saturation revision (release 1.3) and changes metal only: no
cell is added, removed, resized or moved, and the fill stays.

Why the corners
---------------

The drop at the hot pins was split by layer with ``scripts/ir_network.py``
and ``scripts/ir_split.py`` on the release 1.3 sign-off runs of both grades
(``runs/eco_grid_hotspots.rst``). At every hot point 80 to 90% of the drop
lies above M9's node nearest the pin, that is along the mesh from the bumps to
the corner, and most of the rest in the single-cut via stacks from the rails
to M5. The rails, M5 to M7 and M8 add little. The south-west corner is 50 um
from its nearest VSS bump of the first row, at (73.4, 25) um, and 60 um below
the one at (23.4, 75) um. The south-east corner lies halfway between the VDD
bumps at (226.6, 25) and (326.6, 25) um and 60 um below the one at
(276.6, 75) um. In the release 1.3 grid these paths run along one VSS or VDD
M8 strap every 12.5 um and one M9 strap every 50 um.

What is added
-------------

In each corner, on the rail that is hot there (VSS in the south-west, VDD in
the south-east), from the core's south edge to y = 82 um:

* seven M8 straps, one in the middle of each gap between two of the grid's
  M8 pairs, so the rail has twice the M8 straps toward its first-row bumps,
* four M9 straps beside the grid's M9 pair, which carry the corner's current
  north to the second-row bump and cross every M8 strap of the rail on the way,
* the grid's own via arrays at every new crossing of the rail with itself
  (M7 to M8 and M8 to M9).

Every new strap is 1.6 um wide like the grid's, since the deck caps M8 and M9
at 2.0 um. The M8 straps keep 3.05 um to the pairs on either side, and the M9
straps at least 2.4 um to the grid's pairs. The regions and centres are in
``settings.tcl``. M8 and M9 carry no signals, so no signal net is cut.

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
