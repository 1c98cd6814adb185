Command ECO (release 1.6)
=========================

Release 1.6 mends the command crossing and the AHB-Lite slave on the
power-grid revision of release 1.4 of both grades (``eco/cmd_handshake/``).
``make cmd`` rebuilt the frozen, per-pass saturation and power-grid
revisions first, from an empty build folder, and their final DEFs had the
checksums in ``runs/final_def.md5``.

Faults and fixes
----------------

We found three faults, the first two from the interface's rules and the
third from the new bench on the first fix.

* A fabric reset clears the fabric's request in the middle of the four-phase
  handshake. The core finishes the command it has taken and raises its
  acknowledge, which reaches the fabric two edges later, after the fabric
  has raised the next request. The next access then completed at the old
  acknowledge, with the old command's read data, and the core saw the new
  request fall during its three-cycle check and dropped it. The fix is a
  core level, core_active_q, high from the capture of a request until the
  core is idle with its acknowledge low, which falls with ack_q and crosses
  by its own two-flop synchronizer. fab_cmd_idle also waits for it.
* u_ahb cleared BIST_RESULT, BIST_DONE, the load order and TABLE_LOADED when
  it checked the data of a BIST_START, before the command crossed, so a
  BIST_START that a core reset turned into ERROR erased the last BIST's
  outcome. They now clear when the BIST_START completes with OKAY. No other
  register of the slave changes before its command completes.
* With the first fix alone, a START or BIST_START cut in its first fabric
  cycle still started the core, and the next table access at the first edge
  after the window was raised before BUSY or BIST_BUSY had crossed. The busy
  sequencer acknowledged it without acting on it, so a read returned stale
  data with OKAY and a write was lost. u_ahb now answers ERROR for a command
  whose request is not yet up, and for a table write in its data cycle, once
  BUSY or BIST_BUSY is seen. The sequencer raises st_busy at the edge at
  which it sets cmd_done, two core edges before core_active can fall, so the
  fabric sees busy no later than it sees core_active low. The refusal sits
  after the acknowledge check, so that command completion keeps its released
  logic. With it ahead of the check, sign-off's equivalence check found 36
  registers whose next state had changed beyond the ECO's cone list.

The bench's new tests and their results before and after are in
*Top-level verification*, The command revision's bench. The release 1.4
copy fails the cut reads and writes and the refused BIST_START, and the copy
with the first two changes alone still fails the START and BIST_START cuts.
No copy with the busy refusal but without core_active was run.

Patch netlist against the goals
-------------------------------

The goals were set from the netlist edit of each grade before the first
layout run (``eco/cmd_handshake/README.rst``), and the goal on removed cells
was raised from 360 to 400 when the third change added 56 removed gates,
before its layout was run.

.. list-table:: ECO size against the goals (sign-off's figures, recorded runs)
   :header-rows: 1

   * - figure
     - goal
     - 1000 MHz
     - 1200 MHz
   * - cells_added
     - at most 600
     - 535 (525 from the edit, 10 repair)
     - 526 (524, 2)
   * - cells_removed
     - at most 400 (360 before the third change)
     - 388
     - 384
   * - cells_resized
     - at most 1
     - 1
     - 1
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - at most 1,650 (1,300 at first)
     - 1,389
     - 1,377

The first goal on rerouted nets left out the nets of the removed cells,
which sign-off counts, and the first recorded run of the 1000 MHz grade
(fresh clone of 8ee29c9) failed it with 1,389 against 1,300, every other
check passing with the figures below. Against the power-grid revision's
final DEF, the wires differ in the 535 new nets and in 466 others, 449 of
them changed by the netlist edit and 17 moved by the router, and the nets
of the 388 removed cells are gone, 1,389 in all. The router moved far fewer
neighbours than the fifth that the estimate allowed. The goal was set again
to 1,650 from the estimate with the removed nets in it, for both grades
(commit 550c213), and both grades' recorded runs were made after that.

The placement legalized the new cells 0.39 um (1000 MHz) and 0.54 um
(1200 MHz) from their starting points on average, and up to 22.8 and
25.3 um for a few whose start lay over an SRAM. They went to the west column
beside u_ahb and u_cdc. Repair added 10 cells at 1000 MHz (eight hold buffers
on the held write data, two slew buffers) and 2 at 1200 MHz, and resized two
of the new cells. The router rerouted the changed and new nets with no
violation and no antenna.

.. figure:: eco_cmd_handshake_1000.png
   :width: 380

   Added cells (red) and the places of removed cells (blue) at 1000 MHz, x 0
   to 70 um and y 70 to 212 um of the die, which holds all 535 added and 388
   removed cells (``scripts/eco_picture.py --window 0 70 70 212`` on the
   power-grid and command final DEFs of the build that the recorded run
   rebuilt). The gray boxes are SRAMs.

.. figure:: eco_cmd_handshake_1200.png
   :width: 380

   The same window at 1200 MHz, with all 526 added and 384 removed cells.

Clock leaves and scan chains
----------------------------

core_active_q joined an ungated clk_core leaf 6.4 um (1000 MHz) and 10.8 um
(1200 MHz) from its driver, and the two synchronizer flops a clk_fabric leaf.
After the additions the leaves drive 24 and 18 sinks (1000 MHz) and 14 and 23
(1200 MHz), within the tree's 24. The
core flop joined chain 0 at position 534 (1000 MHz) and 202 (1200 MHz), and
the scan output buffer of chain 0 (output3742, BUFx3 SLVT at 1000 MHz;
output3776, BUFx2 RVT at 1200 MHz) became the inverter of the same drive and
threshold in its place, so that the 756 flops of chain 0 still pass its
input through uninverted. The synchronizer pair joined chain 16, which now
holds 237 flops.

Sign-off
--------

Both grades were signed off by ``make signoff`` (``SIGNOFF_FLAGS="--record
-j 10"``, and ``GRADE=1200``) in fresh clones with an empty build folder, the
1000 MHz grade on commit 550c213 and the 1200 MHz grade on commit f683d01,
each beside a power-pass run on four cores. Each run rebuilt the frozen,
per-pass saturation and power-grid revisions, whose final DEFs had the
checksums of releases 1.2 to 1.4, then the command revision, and gave
SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record
not applicable. The project's own checks passed on both layouts: the scan
flush through all 17 chains (12,330 scan flops, chain 0 with 756 flops and
chain 16 with 237 non-inverting), the four-state power-up on the patched RTL
and on the final netlist, and the targets. The 1200 MHz final DEF has md5
5db4dbde9acf719cb32e97e788989b82, equal to the development build's.

.. list-table:: Recorded runs of release 1.6 against release 1.4
   :header-rows: 1

   * - figure
     - 1000 MHz, 1.4
     - 1000 MHz, 1.6
     - 1200 MHz, 1.4
     - 1200 MHz, 1.6
   * - setup slack, func at SS (ps)
     - +29.9
     - +29.9
     - +31.0
     - +31.1
   * - setup slack, shift at SS (ps)
     - +673.1
     - +686.8
     - +625.7
     - +695.8
   * - hold slack at FF (ps)
     - +9.0
     - +9.0
     - +8.8
     - +8.8
   * - power, virus z pass (mW)
     - 59.32
     - 59.33
     - 68.84
     - 68.85
   * - worst static drop (mV)
     - 8.09
     - 8.09
     - 9.77
     - 9.77
   * - placed cells
     - 51,935
     - 52,082
     - 54,078
     - 54,220
   * - cell area (um2)
     - 8,724.0
     - 8,732.8
     - 8,976.8
     - 8,985.2
   * - conv_cycles
     - 74,360
     - 74,360
     - 74,364
     - 74,364

The worst setup path of the functional mode in the flow's report at
1000 MHz runs in the core (g_lane[1].u_ssm split_acc to x2_held), so the new
fabric logic is not on it. The flow's figures before
the ECO's repair were +24.9 ps and -1.5 ps at 1000 MHz, and the eight hold
buffers on the held write data brought hold to +9.2 ps; at 1200 MHz +27.0
and +8.8 ps. At 1200 MHz the worst drop stays at the clock buffers of
release 1.4 (9.77 mV on VDD at clkbuf_3_3__f__012706_, 8.19 mV on VSS at
clkbuf_4_6__f__012705_), since the supply metal is the same.

Release runs
------------

The release runs on commit 788d376, which holds both grades' records, ran in
fresh clones with empty build folders, one at a time (``make signoff
SIGNOFF_FLAGS="--release -j 10" CMD_OUT=build/signoff/release_cmd_1000``, and
with ``GRADE=1200`` at ``-j 12``). Each rebuilt the four revisions, checked the
three earlier final DEFs, and gave SIGNOFF PASS with the release bars, 31
checks passed (the record check among them) and antenna, levels and faults
not applicable, with the recorded figures. The final DEFs had the
checksums of the development build (d92c30d4... and 5db4dbde..., the latter
also the 1200 MHz recorded run's), and the own checks passed again. The
1000 MHz run took 2,490 s and the 1200 MHz run 2,344 s, own checks included.

The check lines of the 1000 MHz release run, without their notes:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  bench        16 of 16 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 176 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  coverage     5 of 5 items passed, 210 s
   PASS  frozen       6 of 6 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  rtl          7 of 7 items passed, 843 s
   PASS  electrical   13 of 13 items passed, 868 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  corners      11 of 11 items passed, 870 s
   PASS  slack        42 of 42 items passed, 870 s
   PASS  grid         7 of 7 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  power        4 of 4 items passed, 1248 s
   PASS  macros       7 of 7 items passed, 1268 s
   PASS  exceptions   3 of 3 items passed, 1572 s
   PASS  constrained  19 of 19 items passed, 1572 s
   PASS  clocks       16 of 16 items passed, 1572 s
   PASS  sdc          21 of 21 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1615 s
   PASS  routing      6 of 6 items passed, 1830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s

The 1200 MHz release run's check lines are the same but for their times,
with 9 of 9 goal items, the period goal of 833 ps among them.

What failed or went unchecked
-----------------------------

* The first two RTL changes missed the cut START and BIST_START, and the
  first order of the busy refusal failed equivalence. Both were found before
  any whole run.
* Power of every pass was not run on the release 1.6 layouts. The sign-off
  power figure is the virus's z pass.
* DRC rests on the whole runs' default sample of windows. No window was
  chosen for the new cells.
* The tests run inside ``+test=fabric_reset`` and ``+test=bist_fault``,
  because the configuration allows twelve listed runs. The START cut is
  swept at two reset times only, since each needs a table load of 65 us.
* A BIST_START refused because BUSY is set is not covered by the new tests,
  only one refused because CORE_IN_RESET is set.
