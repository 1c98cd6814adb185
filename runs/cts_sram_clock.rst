SRAM clock arrival at the clock tree
====================================

The plan hangs the SRAM clock gates on the register tree so that the macros'
clock arrives about 40 ps before the registers' mean at SS. The first trials
marked the ten gates as leaves of the register tree and then moved each gate
up its branch to the net whose arrival came nearest that aim.

It did not work. Leaves near the channel tops arrive at the registers' mean,
the gate adds about 50 ps, and the nets above a leaf run along the top row
for 100 um or more, so a gate hung on them sees a long wire. Several gates
chose the same upper net and slowed it, and the macros' clock came late:

.. code-block:: text

   bank0/u_macro/clk                  slow        555.7     -108.1
   bank1/u_macro/clk                  slow        553.6     -106.1
   min_delay/hold group clk_core
   bank0/u_macro/wd_in[2] (fakeram7_2048x39)  465.50  348.65 -116.85 (VIOLATED)

Hold repair at FF then ran out of room beside the channels (1,671 hold
buffers, 827 ends short). A latency set on the macros' clock pins was not
built as skew either: the builder kept it as an ideal latency, or delayed
the whole tree by 100 to 200 ps.

The fix gives the SRAM gates a branch of the register tree of their own. The
gates are taken off the clock while the register tree is built, so that no
macro tree is made, and a buffer on one trunk stage drives the branch that
the tree builder then builds to them. The stage tries each of the six trunk
stages and keeps the one nearest the aim (stage 2, two buffers below the
pin). The gates also move beside their macro's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - gates hung on the register tree
     - own branch from the trunk
   * - SRAM clock before the registers' mean, SS
     - -108 to +48 ps
     - +36 to +38 ps
   * - SRAM clock before the registers' mean, FF
     - -106 to +15 ps
     - +24 ps
   * - setup WNS, SS
     - +2.2 ps
     - +27.3 ps
   * - hold WNS, TNS at FF
     - -116.9 ps, -14,148 ps
     - +10.0 ps, 0
   * - hold buffers at the stage
     - 1,671, and 827 ends still short
     - 1,165
   * - placed cells, SLVT share
     - 51,286, 7.6%
     - 50,798, 5.3%

The right-hand column is the stage as it now runs in the flow, on the RTL
with the deeper lane and split-scale-merge pipelines. The trials were placed
from the earlier RTL, so the cell counts differ by the new registers.
