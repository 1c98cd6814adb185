spinet-fft releases
===================

Each release of ``spinet_fft`` is signed off by whole sign-off runs from a
fresh clone with an empty build folder: a recorded run, whose figures go into
``runs/signoff.csv``, and a release run (``--release``) on the commit that
holds the record. The RTL and the outline were frozen in commit 8e65abe,
before release 1.0, and the testbench and its vectors are locked with the
limits.

Release 1.6
-----------

Release 1.6 is the command revision of both grades, a functional ECO on the
power-grid revision of release 1.4 (run record *Command ECO (release 1.6)*).
It mends the command crossing and the AHB-Lite slave. Both grades gave SIGNOFF
PASS in recorded whole runs on commits 550c213 (1000 MHz) and f683d01
(1200 MHz) and in release runs on commit 788d376, with final DEFs d92c30d4...
and 5db4dbde....

* After a short fabric reset that cut off a table read, the first table read
  after the reset window could complete with OKAY after one wait state and
  the cut-off read's data, and at 1000 MHz a table write could complete with
  OKAY and be lost. The fabric now raises no request until it has seen the
  core's side of the handshake idle with its acknowledge low (core_active,
  a core level with its own synchronizer), and a command whose request is
  not yet up gets ERROR once BUSY or BIST_BUSY shows that a cut-off START or
  BIST_START started the core.
* A BIST_START that a core reset turned into ERROR cleared BIST_DONE,
  BIST_FAIL and BIST_RESULT. They now clear when a BIST_START completes with
  OKAY.
* ``eco/cmd_handshake/`` holds the RTL and bench patches, which apply after
  the per-pass saturation patches to a copy of the released sources, and the
  revision's settings for the per-pass saturation ECO's scripts, which now
  take their settings file from make. A chain that takes an odd number of
  new flops has one scan path buffer swapped for an inverter, so every chain
  still passes its input through uninverted.
* ``signoff/cmd_handshake.toml`` signs off the revision of either grade, with
  views under ``views/cmd_handshake/``. ``make signoff`` builds the frozen,
  per-pass saturation, power-grid and command revisions and checks the
  three earlier final DEFs. ``make check`` runs the revision's function
  checks and compares its lock for both grades.
* The AHB-Lite input arcs grow by up to 6.3 ps (1000 MHz) and 64.9 ps
  (1200 MHz) at SS, and the fabric clock's minimum period in the timing
  models by 46 and 173 ps, to 1,223 ps in both.
* The interface gives the clk_fabric period limits, the wait states of
  commands that follow others and of refused commands, and the rules that
  verification needs for SHIFT_FWD and SHIFT_INV bit order, BUSY's fall,
  ahb_irq, TABLE_LOADED after a fabric reset, RESTART_REQUIRED, and fabric
  and core resets at the end of a convolution or during a BIST.

Release 1.5 (not released)
--------------------------

Release 1.5 is the clock-stage revision, an ECO on the power-grid revision of
release 1.4 (run record *Clock-stage ECO (release 1.5)*). It rebuilds the
supply via stacks beside every last clock stage that lay above the
surrounding logic's 99th percentile of drop as two-cut stacks, and reroutes
the signal nets that the new shapes cut. No cell changes. Its 1000 MHz
revision gave SIGNOFF PASS in a recorded whole run on commit c6eca6b, and
its 1200 MHz revision was not signed off, so the grade pair was never
released. Release 1.6 is built on release 1.4 and does not carry the second
cuts. ``eco/clock_hotspots/``, its configurations and views stay in the tree
outside the build and CI, and run at commit cc3d8f6 (``make clock``).

Release 1.4
-----------

Release 1.4 is the power-grid revision of both grades, a metal-only ECO on
the per-pass saturation revision of release 1.3. It adds M8 and M9 supply
straps with the grid's own via arrays over the logic band, where the power
virus's drop was highest, to clear the hot spots over the lanes' multipliers
and the last clock stages (run record *Power-grid ECO (release 1.4)*).

* ``eco/grid_hotspots/`` holds the layout scripts and their settings, in
  stages with a database each: the added metal, the route of cut nets (none
  were cut), and the final database with timing in both modes. ``make grid``
  builds the revision from the grade's release 1.3 final layout. No cell is
  added, removed, resized or moved, and the fill stays.
* Each grade's revision has its own sign-off configuration
  (``signoff/grid_hotspots.toml`` with a file for each grade), build folder
  and committed views (``views/grid_hotspots/`` and
  ``views/grid_hotspots/1200/``). The LEF and pin list equal release 1.3's.
  The SAT_PASSES crossing moved into ``signoff/sat_passes_crossing.toml``,
  which both ECO configurations include.
* ``make signoff`` now builds the three revisions of a grade, checks the two
  earlier final DEFs against the checksums their releases recorded
  (``runs/final_def.md5``), and signs off the newest. ``REVISION`` signs off
  an earlier one. ``make check`` also reads the new configuration and
  compares its lock for both grades.
* The per-pass saturation bench now catches the removal of SAT_PASSES's read
  mask after START, in a convolution run with clk_fabric stopped, and the
  removal of the lanes_live or ssms_live qualifier is shown equivalent from
  the RTL (*Top-level verification*, SAT_PASSES mutations).
* The design review gained the ECO's findings G1 to G5.

The 1000 MHz grade's revision gave SIGNOFF PASS in a recorded whole run of
``make signoff`` in a fresh clone of commit 20a7152 with an empty build
folder. The run rebuilt the frozen and per-pass saturation revisions to the
final DEFs that releases 1.2 and 1.3 recorded, and its rows went into
``runs/signoff.csv`` in commit a92c19d. Setup and hold are release 1.3's
(+29.9 and +9.0 ps), the virus's z pass draws 59.32 mW, and the worst drop
fell from 9.95 to 8.09 mV on VDD and from 9.14 to 6.65 mV on VSS. The goals
held: no cell added, removed, resized or moved, and 2 nets rerouted (VDD and
VSS) against at most 3,700.

The 1200 MHz grade's revision gave SIGNOFF PASS in a recorded whole run of
``make signoff GRADE=1200`` in a fresh clone of commit 985ad1f, after two
recorded runs on commit 20a7152 were lost, one when the disk filled and one
killed for memory. It too rebuilt the earlier revisions to their recorded
final DEFs, and its rows went into ``runs/signoff.csv`` in commit bf1a615.
Setup and hold are release 1.3's (+31.0 ps at 833 ps and +8.8 ps), the
virus's z pass draws 68.84 mW, and the worst drop fell from 11.42 to
9.77 mV on VDD and from 11.14 to 8.19 mV on VSS. The goals held with 2 nets
rerouted against at most 4,130.

The release runs (``--release``, own output folders) on commit bf1a615 gave
SIGNOFF PASS on both grades with the same figures, 31 checks passed, the
record among them.

Left open in this release:

* The last clock stages stay above the surrounding logic at the 99th
  percentile on both rails of both grades after three attempts (run record
  *Power-grid ECO (release 1.4)*). The fallback that moves them was not
  tried.
* DRC of the new metal rests on samples: the default one and drc-only seeds
  (run record *Power-grid ECO (release 1.4)*, DRC of the new metal).

Release 1.3
-----------

Release 1.3 is the ECO revision of both grades. It adds the read-only
register SAT_PASSES at offset 0x028 (*spinet-fft interface*, SAT_PASSES),
whose bit p is set by a clamp in pass p of the last convolution, as a
functional ECO on the signed-off layouts of release 1.2.

* The RTL change is ``eco/sat_passes/rtl.patch``: eight sticky bits in the
  sequencer beside st_saturated, an eight-bit two-flop synchronizer on the
  fabric clock, and the decode of offset 0x028 in the AHB-Lite slave. It
  applies to a copy of the released sources in the grade's build folder, and
  the released RTL, testbench, vectors, constraints and flow are not changed.
* ``make eco`` builds the revision from the grade's frozen final layout.
  Every unchanged cell keeps its place, and the outline, the pins and the
  clock tree are kept.
* Each grade's revision has its own sign-off configuration
  (``signoff/sat_passes.toml`` with a file for each grade), build folder and
  committed views (``views/sat_passes/`` and ``views/sat_passes/1200/``),
  because its AHB-Lite arcs differ from release 1.2's. The block's shared
  sign-off settings moved to ``signoff/block.toml`` unchanged (commit
  0899d29).
* ``make signoff`` builds both revisions of a grade and signs off both, and
  ``make check`` also runs sign-off's function checks on the patched copy,
  beside those on the RTL. CI (``.ci/run``) passed on a fresh clone of
  commit 4391ee5 with an empty HOME in 897 s, with no other run on the
  machine.
* The interface now names SATURATED and SAT_PASSES as core levels that a
  fabric reset does not clear. This has held in every release, and the
  earlier interface left SATURATED out.
* The design review gained the ECO's findings E1 to E9.

The goals on the ECO's size were estimated from the patched netlists before
the first layout run (*Per-pass saturation status*, Size goals).

.. list-table:: Release 1.3 sign-off
   :header-rows: 1

   * - figure
     - goal
     - 1000 MHz (run spinet_fft_sat_passes)
     - 1200 MHz (run spinet_fft_1200_sat_passes)
   * - recorded run, commit built
     -
     - a124a07
     - a124a07
   * - record in ``runs/signoff.csv``, commit
     -
     - e8b07a7
     - e8b07a7
   * - release run, commit
     -
     - e8b07a7
     - e8b07a7
   * - result
     - SIGNOFF PASS
     - recorded: SIGNOFF PASS; release: SIGNOFF PASS
     - recorded: SIGNOFF PASS; release: SIGNOFF PASS
   * - cells added
     - at most 1,500
     - 472
     - 479
   * - cells removed
     - at most 2,400
     - 164
     - 170
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 1,400
     - 1,042
     - 1,048

The recorded runs ran ``make signoff`` (with ``SIGNOFF_FLAGS="--record -j
7"``) in fresh clones of commit a124a07 with empty build folders, one for
each grade. Each rebuilt its grade's frozen layout, whose DEF is byte for
byte release 1.2's (md5 c14ac086da6e... at 1000 MHz, bf6700ba7617... at
1200 MHz), built the ECO revision from it (the same final DEFs as in
development, md5 14399ac12358... and 9ce0c9add744...), signed off both
revisions in whole runs, and ran the own checks on both layouts. All four
runs gave SIGNOFF PASS. The frozen revisions' figures equal those recorded
for release 1.2, so ``runs/signoff.csv`` gained only the ECO revisions'
rows. Two earlier pairs of recorded runs did not count: the first failed the
power and drop checks through a renamed bench run (fixed in a124a07), and
the second ended when the machine was shut down (run record *Per-pass
saturation ECO*).

The release runs of the ECO revision on commit e8b07a7, which holds the
record, gave SIGNOFF PASS with the release bars on both grades, in the
recorded runs' clones and build folders (the commits differ only in
``runs/signoff.csv``). The commits after e8b07a7 change documents and
records, a report script (``scripts/grades_table.py``, which neither the flow
nor sign-off runs), and the ECO's placement, route and repair scripts,
whose repeated parts (reading the routed database, taking the fillers out
and putting them back) became procedures in the ECO's settings: every ECO
stage rebuilt from the recorded runs' frozen databases gave the ECO's final
DEFs of both grades byte for byte the same.

The ECO revision's figures beside the frozen revision's are in that run
record. Timing, drop and the worst paths are release 1.2's, scan shift's
worst path gained 45 and 33 ps, and the virus's z pass draws 0.03 mW more.

Release 1.2
-----------

Release 1.2 signs off two speed grades from one RTL, one flow and one
sign-off configuration: the default grade at 1.0 GHz and the 1200 MHz grade
with clk_core at 833 ps, in the same outline and pin order. The recorded runs
of both grades built commit 4f3a949 and gave SIGNOFF PASS, and their rows
went into ``runs/signoff.csv`` in commit 459c069. The release runs on commit
459c069, each with its own output folder, gave SIGNOFF PASS with the release
bars on both grades. The default grade's layout and views are byte for byte
those of release 1.1. The commits after 459c069 change documents, records and
one report script (``scripts/grades_table.py``, which neither the flow nor
sign-off runs). The run records are *Release 1.2 sign-off*, *The 1200 MHz
speed grade*, *The two speed grades side by side* and *Release 1.2 against
the targets*.

What changed:

* ``GRADE`` selects the speed grade in the Makefile (1000 by default, or
  1200), and each grade builds in its own folder (``build/`` and
  ``build/1200/``). The functional constraints take the core period from the
  grade. The sign-off configuration takes the grade with ``-D grade`` and
  includes the grade's own file, which names the run, the design description
  with the core period, the layout and the views. ``runs/signoff.csv`` holds
  one set of rows for each grade (``spinet_fft`` and ``spinet_fft_1200``).
* ``scripts/targets.py`` checks the core period that sign-off timed against
  the grade's, and the 1200 MHz grade's configuration bounds it by a goal.
  Both grades compute the energy of a convolution at the z pass's power as a
  goal figure.
* The 1200 MHz grade's views are committed under ``views/1200/``.
* CI places the 1200 MHz grade and runs sign-off's early check on it too.

What closed:

* The 1200 MHz grade meets 833 ps at SS in both modes and holds at FF, with
  SLVT on 8.1% of its cells, on the first run of the flow with only the
  period changed. Both grades pass the whole sign-off from one checkout.
* On the default grade's layout, the inverse y and inverse x passes, which
  release 1.1 had left unchecked, draw 0.04 and 0.16 mW less than the z
  pass, which stays the virus's highest of the six passes run there. Its
  energy per convolution is on record too.
* The 1200 MHz grade's power, drop and energy are on record for the chip to
  plan with (run record *Power and drop of release 1.2*).

.. figure:: layout_1200.png
   :width: 450

   The 1200 MHz grade's layout of release 1.2, the one that the release run
   spinet_fft_1200 judged on commit 459c069 (``flow/picture.py`` on
   ``build/1200/flow/final/spinet_fft.def`` with its netlist).

Release 1.1
-----------

The recorded run built the layout of commit f39e94a and gave SIGNOFF PASS,
with its rows in ``runs/signoff.csv`` in commit b460107. The release run on
commit b460107 gave SIGNOFF PASS with the release bars (run record *Release
1.1 sign-off*).

What changed:

* The limits add 1.52 mW to each SRAM instead of 2.3 mW, so a busy bank
  counts 3.00 to 3.03 mW in the virus's z pass, and the testbench and its
  vectors are locked with them.
* The power grid has a second set of M5 straps above the south pin strip.
  The grid pins keep their positions of release 1.0, and the LEF and pin
  order are unchanged.
* The clock tree's leaves drive 24 sinks at most instead of 64, and no last
  clock stage stays below the lowest M8 pair.
* New timing models under ``views/`` from the new layout.

What closed:

* Each pass's power with the SRAMs counted as the specification counts them
  stands beside sign-off's count. The z pass is the virus's highest by both,
  and sign-off's power and IR checks stay on it.
* The last clock stages are below the surrounding logic at the worst pin on
  both rails, and the block's worst drop fell from 10.87 to 9.95 mV on VDD
  and from 10.65 to 9.14 mV on VSS against the layout of release 1.0 with the
  same limits (run record *IR hot spots*).
* The worst paths of every group are on record, with what limits each and
  the clock tree as built (run record *Worst paths of the release 1.1
  layout*).

Release 1.0
-----------

The first release held the RTL, the testbench and model, the constraints of
both modes, the flow from synthesis to GDS and views, the sign-off
configuration and record, and the LEF abstract, the three timing models and
the pin order under ``views/``. The recorded run built the layout of commit
c429322 and gave SIGNOFF PASS, with its rows in ``runs/signoff.csv`` in
commit dbf55d3, and the release run on commit dbf55d3 gave SIGNOFF PASS with
the release bars.

What closed:

* The virus draws at least the workload's power in every pass (*Design
  review*, R1), and sign-off's power and IR checks take its highest-power
  pass.
* The IR hot spots below the first bump row and at the ends of the macro
  channels were cleared by denser M8 pairs, straps at the channel rail ends
  and spaced last clock stages (run record *IR hot spots*).
* A completed BIST's outcome survives a core reset, as the interface states
  and the testbench checks.

The limits then added 2.3 mW to every SRAM, so sign-off counted a busy bank
at 3.8 mW against the specification's 3 mW. Release 1.1 lowered it to
1.52 mW.
