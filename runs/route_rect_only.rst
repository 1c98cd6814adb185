Rectangle-only markers at the south pin strip
=============================================

The first detailed route closed its signal nets in five rounds and then left
248 markers that its later rounds could not clear, all on the supply straps:

.. code-block:: text

   Violations left: 248 Rect Only on M5.
     2 at ( 3.46 5.14 ) - ( 3.56 5.18 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 248 violations are left after 10 rounds; this layout does not close.

They sit in pairs at 5.16 um, the top of the 3 um strip that holds the south
pins' M5 tracks. The floorplan narrowed each M5 strap from 0.12 to 0.048 um
inside the strip, which made every strap a stepped shape, and M5 carries the
technology's rectangle-only rule. Sign-off's routing check runs the same
rules on the fixed wires, so the markers would have failed it.

The power grid now keeps the M5 straps at their full width through the
strip, and only M7 stops at its top (M6 already starts above it). The pins
keep their 0.2 um clearance, which the floorplan measures from the straps as
drawn.

.. list-table::
   :header-rows: 1

   * - figure
     - narrowed straps
     - straps at full width
   * - router markers after detailed routing
     - 248 (Rect Only, M5)
     - 0
   * - global route overflow
     - 0
     - 0
   * - setup WNS at SS, hold WNS at FF (routed, extracted)
     - +45.5 ps, +8.1 ps
     - +30.6 ps, +8.9 ps

The second column is a later run on the RTL with the deeper pipelines, so
its slack is not comparable with the first.
