Per-pass saturation ECO
=======================

Release 1.3 adds SAT_PASSES to the signed-off layouts of release 1.2 of both
grades by editing their final databases (*Per-pass saturation status*, the
ECO's notes). ``make eco`` rebuilt the frozen layouts first, and their DEFs
equal release 1.2's (md5 c14ac086da6e... at 1000 MHz, bf6700ba7617... at
1200 MHz). The ECO's stages then took 2.5 minutes a grade up to the final
database, and the ECO's final DEFs came out byte for byte the same in the
development build and in each recorded run (md5 14399ac12358... and
9ce0c9add744...).

Patch netlist against the goals
-------------------------------

The goals were set from the patched netlists before the first ECO layout run
(commit 0899d29). The new fan-in cones of the 58 changed registers hold 442
gates at 1000 MHz and 446 at 1200 MHz, and with the 24 new flops the netlist
edit added 466 and 470 cells. The old cones of the 34 existing registers left
164 and 170 gates without a load, fewer than the 190 and 191 estimated. At
1000 MHz the 26 others are the inverters after the read data flops, which
also drive the ahb_hrdata output buffers, and the estimate had left the
output ports out. Repair added 5 and 8 hold buffers on the new
scan hops and one slew buffer, and resized three and five of the new
inverters. No unchanged cell was resized or moved.

.. list-table:: The ECO's size in the recorded runs, against its goals
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - 1000 MHz
     - 1200 MHz
   * - cells_added
     - 466 patch cells, 50 repair cells, about 700 fillers
     - at most 1,500
     - 472
     - 479
   * - cells_removed
     - 190 dead gates, about 1,700 fillers
     - at most 2,400
     - 164
     - 170
   * - cells_resized
     -
     -
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - about 966 new and changed nets and a fifth more
     - at most 1,400
     - 1,042
     - 1,048

Sign-off's figures count no filler. The placement removed 1,563 and 1,602
fillers under the new cells, put every other filler back under its own name
and place, and filled the sites of the removed gates with 731 and 715 new
fillers (``eco_sat_fill_*``). The router rerouted the 394 and 385 nets whose
pins the netlist edit changed, the new nets and the repaired ones, with no
violation and no antenna.

Placement
---------

The new cells went to the west column. Most of the cones lie beside u_ahb
and u_cdc at x 2 to 20 um, y 120 to 150 um, and the synchronizer pairs at x 3
to 11 um, y 125 to 152 um. The eight sticky bits sit at x 63 to 106 um, y 63
to 72 um, beside the sequencer's pass index and the unpacker's flag, on
ungated clk_core leaves, three at 1000 MHz and two at 1200 MHz. The
synchronizer flops took three clk_fabric leaves in each grade. Every leaf
that took new flops drives 14 to 24 sinks after the additions, within the
tree's 24. The placement
moved the new cells 0.38 um (1000 MHz) and 0.59 um (1200 MHz) from their
starting points on average; a few whose start lay over an SRAM moved up to
10.5 and 23.4 um.

.. figure:: eco_sat_passes_1000.png
   :width: 420

   Added cells (red) and the places of removed cells (blue) at 1000 MHz, x 0
   to 140 um and y 40 to 215 um of the die, which holds 471 of the 472 added
   cells and all 164 removed ones (``scripts/eco_picture.py --window 0 40 140
   215`` on the frozen and ECO final DEFs of the recorded run on commit
   a124a07). The gray boxes are SRAMs.

.. figure:: eco_sat_passes_1200.png
   :width: 420

   The same window at 1200 MHz, with all 479 added and 170 removed cells.

Scan chains
-----------

The eight sticky bits joined chain 2, the nearest core chain in both grades,
and the 16 synchronizer flops joined chain 16, each inside the chain, so no
chain's end and no scan output driver changed. Chain 16 still ends on
u_ahb.rst_held_q (1000 MHz) and u_ahb.hreadyout_q (1200 MHz). The scan flush
through all 17 chains of both revisions passed (``make eco-own-checks``).

.. list-table:: Chains that changed
   :header-rows: 1

   * - chain
     - clock
     - release 1.2
     - release 1.3
     - new flops at positions (1000 MHz, 1200 MHz)
   * - 2
     - clk_core
     - 755
     - 763
     - 146 to 668, 575 to 636
   * - 16
     - clk_fabric
     - 219
     - 235
     - 157 to 219, 142 to 182

Timing and drop
---------------

Both revisions of each grade were signed off in the same recorded runs on
commit a124a07, from fresh clones with empty build folders (``make signoff
SIGNOFF_FLAGS="--record -j 7"``, and with ``GRADE=1200``): every one of the
four runs gave SIGNOFF PASS, and the frozen revisions' 50 figures in
``runs/signoff.csv`` came out equal, digit for digit, to those recorded for
release 1.2. The table sets the frozen revision (1.2) beside the ECO
revision (1.3) of each grade. It was written by::

   python3 scripts/grades_table.py \
     --grade "1000 MHz, 1.2" RUN_1000/spinet_fft FLOW_1000/7_eco_summary.rpt a124a07 \
     --grade "1000 MHz, 1.3" RUN_1000/spinet_fft_sat_passes ECO_1000/4_repair_summary.rpt a124a07 \
     --grade "1200 MHz, 1.2" RUN_1200/spinet_fft_1200 FLOW_1200/7_eco_summary.rpt a124a07 \
     --grade "1200 MHz, 1.3" RUN_1200/spinet_fft_1200_sat_passes ECO_1200/4_repair_summary.rpt a124a07 \
     runs/eco_sat_passes_table.rst

with RUN the clone's ``build/signoff``, FLOW its grade's ``flow`` folder and
ECO its grade's ``eco/flow`` folder.

.. include:: eco_sat_passes_table.rst

The worst setup and hold paths of the functional mode are the same paths as
before, with the same slack. Scan shift's worst path, from
u_cdc.ack_rdata_q to u_ahb.hrdata_q, gained 45 and 33 ps, because the ECO
resynthesized the read-data select that lies on it. The ECO adds 308 and
309 placed cells (472 and 479 added, 164 and 170 removed), 28 and 29 um2 of
cells, and 0.03 mW in the virus's z pass; the worst drop points and values
of both rails are unchanged. Its worst new slew is 255 ps at SS (limit
320 ps), at the D pin of u_cdc.u_sync_sat_passes.stage1_q[4] in the
default grade: the net carries bit 4 from the sequencer's flop at (63, 67) um
to the synchronizer at (7, 130) um, about 120 um apart along the axes. The
frozen revision's worst slew was 231 ps. At 1200 MHz repair buffered that wire, and the
worst slew stays release 1.2's (256 ps).

The flow's own reports on extracted wires gave the same worst slacks before
and after the ECO: setup at SS +24.9 ps (1000 MHz) and +27.0 ps (1200 MHz),
hold at FF +9.1 and +8.8 ps. Before repair the new scan hops missed hold by
1.8 ps at 1000 MHz. The worst new or changed endpoints are +219.6 ps of setup
(u_ahb.hrdata_q) and +20.4 ps of hold at 1000 MHz, and +274.0 ps
(u_seq.st_sat_passes) and +22.5 ps at 1200 MHz.

Bit 7's path from u_seq.st_sat_passes[7] into its synchronizer takes 199.7 ps
(1000 MHz) and 224.4 ps (1200 MHz) at SS, against 174.9 and 148.2 ps for
u_seq.st_saturated. The bit's flop sits east of u_cdc beside the unpacker's
flag, and at 1200 MHz repair put a slew buffer on the synchronizer's input.
The bit leads busy's fall by two core cycles where SATURATED leads it by one,
so the longer wire is covered (*spinet-fft specification*, Crossings).

Release runs
------------

The release runs on commit e8b07a7, which holds the record, ran in the same
clones, on the recorded runs' build folders, with their own output folders
(the two commits differ only in ``runs/signoff.csv``; ``make eco-signoff
SIGNOFF_FLAGS="--release -j 7" ECO_OUT=build/signoff/release_eco_1000``, and
with ``GRADE=1200``). Both gave SIGNOFF PASS with the release bars, the
record check among them (every figure within 2% of ``runs/signoff.csv``).
The check lines of both runs, without their notes:

.. code-block:: text

   signoff 1.6d: spinet_fft_sat_passes (block, asap7); logs in the run's folder
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  design       14 of 14 items passed, 167 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 296 s
   PASS  crossings    8 of 8 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  frozen       6 of 6 items passed, 567 s
   PASS  placement    4 of 4 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  rtl          7 of 7 items passed, 1588 s
   PASS  grid         7 of 7 items passed, 1591 s
   PASS  macros       7 of 7 items passed, 1784 s
   PASS  power        4 of 4 items passed, 1981 s
   PASS  parasitics   3 of 3 items passed, 2107 s
   PASS  electrical   13 of 13 items passed, 2107 s
   PASS  slack        42 of 42 items passed, 2110 s
   PASS  corners      11 of 11 items passed, 2110 s
   PASS  mutants      2 of 2 items passed, 2379 s
   PASS  exceptions   3 of 3 items passed, 2896 s
   PASS  constrained  19 of 19 items passed, 2897 s
   PASS  clocks       16 of 16 items passed, 2897 s
   PASS  sdc          21 of 21 items passed, 2898 s
   PASS  drc          3 of 3 items passed, 3008 s
   PASS  ir           2 of 2 items passed, 3098 s
   PASS  routing      6 of 6 items passed, 3211 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft_sat_passes: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   signoff 1.6d: spinet_fft_1200_sat_passes (block, asap7); logs in the run's folder
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        16 of 16 items passed, 144 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     5 of 5 items passed, 318 s
   PASS  crossings    8 of 8 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  frozen       6 of 6 items passed, 554 s
   PASS  lvs          7 of 7 items passed, 955 s
   PASS  gatesim      24 of 24 items passed, 1130 s
   PASS  grid         7 of 7 items passed, 1610 s
   PASS  rtl          7 of 7 items passed, 1741 s
   PASS  power        4 of 4 items passed, 1859 s
   PASS  electrical   13 of 13 items passed, 1974 s
   PASS  parasitics   3 of 3 items passed, 1976 s
   PASS  slack        42 of 42 items passed, 1979 s
   PASS  corners      11 of 11 items passed, 1979 s
   PASS  macros       7 of 7 items passed, 1984 s
   PASS  placement    4 of 4 items passed, 1995 s
   PASS  mutants      2 of 2 items passed, 2491 s
   PASS  ir           2 of 2 items passed, 2570 s
   PASS  routing      6 of 6 items passed, 3104 s
   PASS  drc          3 of 3 items passed, 3110 s
   PASS  constrained  19 of 19 items passed, 3167 s
   PASS  exceptions   3 of 3 items passed, 3167 s
   PASS  clocks       16 of 16 items passed, 3167 s
   PASS  sdc          21 of 21 items passed, 3167 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft_1200_sat_passes: 31 passed; not applicable: antenna, levels, faults

The project's own checks on the ECO layouts, from the recorded runs'
``make eco-own-checks`` (and ``make own-checks`` on the frozen layouts), gave
on both grades:

.. code-block:: text

   SCAN PASS
   FOURSTATE PASS
   FOURSTATE PASS
   TARGETS PASS

Bench mutations of SAT_PASSES
-----------------------------

Three hand mutations of the patched RTL passed the patched bench of the
release runs: no read mask of SAT_PASSES after START, and no lanes_live or no
ssms_live qualifier on bits 0 to 6. We changed one line in a copy of
``build/eco/src/rtl`` outside the repository for each:

.. code-block:: text

   spinet_ahb.sv  assign sat_passes = fab_sat_passes;
   spinet_seq.sv  assign pass_clamp = (lane_sat != '0) || (ssms_live && ssm_sat != '0);
   spinet_seq.sv  assign pass_clamp = (lanes_live && lane_sat != '0) || (ssm_sat != '0);

and built the twelve runs from the copy as ``tb/run_bench.sh`` builds them,
with the copy's files in the order of ``build/eco/design.json``:

.. code-block:: text

   make eco-src
   verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module spinet_fft_tb -Mdir COPY/obj COPY_RTL_FILES model/fakeram7_2048x39.sv model/cells/*.v \
     build/eco/src/tb/spinet_fft_tb.sv
   COPY/obj/Vspinet_fft_tb +test=sat_passes +period_ns=1.0     # each run, from the project's root

The mask acts only when the fabric has not seen the core busy by the cycle
after the START's acknowledge. With both clocks running that cannot happen,
because the core clears the bits and raises busy one core edge ahead of the
acknowledge and all three cross by synchronizers of the same fabric clock. It
does happen when clk_fabric stops after the START's request has risen and
stays stopped until the convolution has ended. The sat_passes run now ends
with such a convolution of the sat case, at 0.833 ns: clk_fabric is held low
from 1,166.9 us to 1,229.0 us, and SAT_PASSES and SATURATED must read 0 after
the START until a fabric reset shows 0xFF. Without the mask the run fails in
both reads:

.. code-block:: text

   FAIL +test=sat_passes                                 7.3 s  Aborting...
        ERROR [sat with clk_fabric stopped] 1228994.120 ns: sat, read 0 after a START across the stop: SAT_PASSES 0x000000ff (ERROR 0), expected 0
        ERROR [sat with clk_fabric stopped] 1229044.120 ns: sat, read 1 after a START across the stop: SAT_PASSES 0x000000ff (ERROR 0), expected 0

The other eleven runs pass on that copy. The stop is a variable of the bench's
clock process that no other run sets, and the FIGURE lines of ``+test=virus``
and ``+test=workload``, like the rest of their logs, are the same as before.
The twelve runs also pass in the simulator of ``tools/``, with the same
FIGURE lines, and the simulator fails the sat_passes run on the copy without
the mask with the same two lines. The sat_passes run at ``+period_ns=0.833``,
as the 1200 MHz grade runs it, passes on the patched RTL and fails on that
copy in the same two reads.

The two qualifiers are equivalent. A lane's or split-scale-merge unit's flag
holds only while its clock is gated, and the unit is clocked for 77 (inverse x
pass), 93 (z pass) or 23 (fused pass) edges after its last input before the
gate closes, where its flag clears within 51 (lane) or 18 (unit) such edges.
The argument from the RTL is in *Top-level verification*, section SAT_PASSES
mutations. A probe on a copy found no cycle with a flag at 1 and its
qualifier at 0 in the twelve runs, and the last lane flag fell 34 and 46
clocked cycles before the gate closed.

.. list-table:: The patched bench on the three mutations
   :header-rows: 1

   * - RTL copy
     - bench of release 1.3
     - bench now
   * - patched RTL
     - 12 runs pass
     - 12 runs pass
   * - no read mask after START
     - 12 runs pass
     - ``+test=sat_passes`` fails (2 checks), 11 pass
   * - no lanes_live on bits 0 to 6
     - 12 runs pass
     - 12 runs pass (equivalent)
   * - no ssms_live on bits 0 to 6
     - 12 runs pass
     - 12 runs pass (equivalent)

The bench patch was rebuilt with ``git diff`` against the released files in a
scratch repository, which gives the old patch byte for byte before the edit.
``make eco-src`` applied it without offset or fuzz to an empty build folder,
and sign-off's function checks on the patched copy (``make eco-function``,
run with ``-j 4`` in ``ECO_SIGNOFF``) gave:

.. code-block:: text

   signoff 1.6d: spinet_fft_sat_passes (block, asap7); logs in the run's folder
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 510 s
   SIGNOFF PARTIAL spinet_fft_sat_passes (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutation draw left the same three survivors in the BIST status logic
(3, 12 and 97), and the figures of the workload's pass boundaries and
conv_cycles (74,360) are unchanged. The whole target took 8.5 minutes.

What failed and what was not checked
------------------------------------

* The first recorded runs, on commit 5a9ea7e, failed the power and drop
  checks of the ECO revision on both grades. The ECO's design description had
  added a ``+cases`` plusarg to every bench run, which renamed the runs
  (``test=virus,cases=cases``), and the power workload ``test=virus`` named by
  the limits matched none. Every other check that had finished by then
  passed. Commit a124a07 points the copy's bench at its own vectors instead,
  and the recorded runs were started again from fresh clones.
* The second recorded runs, on commit a124a07, ended midway when the machine
  was shut down; every check that had finished by then had passed. The
  record comes from a third pair of runs on the same commit, from fresh
  clones with empty build folders, which built the frozen layouts, the ECO
  revisions and both sign-off runs of each grade again.
* The bench of the release runs did not catch the removal of the START mask
  of SAT_PASSES, nor of the lanes_live or ssms_live qualifier of its bits. The
  first is now caught, and the others are equivalent (Bench mutations of
  SAT_PASSES above).
* After a START whose convolution ends while clk_fabric is stopped, BUSY
  stays 1 until a core or fabric reset and CONV_DONE is never set. The
  interface's fabric clock runs at 400 MHz, so this lies outside it, and the
  design was not changed.
* The stopped-clock part of ``+test=sat_passes`` was run on the RTL alone.
  Sign-off's gatesim check on the ECO netlists and ``make eco-function
  GRADE=1200`` were not run with the new bench.
* DRC of the ECO revisions ran on the deck's default sample of windows only.
