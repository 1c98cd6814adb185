LANES decision after the first placement
========================================

The plan sets LANES to whichever of 2 and 4 brings the placed cell count
nearer 48,000, once the bank-schedule enumerator has proved that value.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed cells
     - schedule
   * - 2
     - 50,095 at the first synthesis (11,771 registers), 45,787 after the
       datapath's inverted delay lines
     - 49,044
     - conflict-free in every phase
   * - 4
     - 90,854 (estimate, same synthesis settings)
     - not placed
     - fused pass collides in 1,941 of 8,222 cycles

LANES = 2 comes within 2% of 48,000, and LANES = 4 is both nearly twice the
size and not schedulable in the fused pass with the specification's item
order (``python3 model/schedule.py --lanes 4`` exits 1; the crossbar's
assertion fires at the same cycles in simulation). LANES stays 2.

At LANES = 2 the placed design meets the period: WNS +28.6 ps, TNS 0 at the
slow corner in func mode, with scan flops, clock gates, 5% derates (10% on the
SRAM) and the specification's uncertainty, and ideal clocks. The worst paths
lie inside the lanes' coefficient rotator and the split-scale-merge unit's
multiplies, about 29 ps from the limit, which the clock tree will take. The
next RTL change adds a pipeline register there, out of each unit's latency
padding.

Not run at this stage: hold at the fast corner, shift-mode timing, IR drop.
