Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults with a failing case. A second review of the
plan, by reading alone, added the cases S1 to S5. The cases E1 to E9 were
found against the plan of the SAT_PASSES ECO of release 1.3, before its
layout runs, the cases G1 to G5 against the plan of the power-grid ECO of
release 1.4, before its first layout run, and the cases C1 to C4 against the
plan of the clock-stage ECO of release 1.5, before its first layout run. Each row gives the fix that the specification now carries and
the test or run that covers it. A run named ``+test=NAME`` is a run of the
top-level testbench, and for E1 to E9 a run of the ECO's patched bench
(``eco/sat_passes/bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A virus grid A(-1)^(x+y+z) packs to a value constant along x and
       leaves one nonzero bin after the z pass, so the multipliers idle in
       five of seven passes and the virus draws less than the workload.
     - high
     - Virus samples are full scale with signs in a pseudo-random order over
       the raster index, G is full scale, shifts come from the model.
     - The model prints nonzero words per pass for the virus and the
       workload; ``+test=virus``. Sign-off's power check in one window per
       pass on the final layout (``runs/power_passes.rst``): the virus draws
       1.0% to 15.7% more than the workload in every pass, the least in the
       z pass, whose window sign-off's power and IR checks now take.
   * - R2
     - The kit's SRAM model ORs each write into the old word and reads X
       after an idle cycle, so a load over unknown memory stays X and March
       C- fails on good macros.
     - high
     - Own model of fakeram7_2048x39 (plain overwrite, read defined only
       after an enabled read, injectable stuck-at), named as the macro's
       model for sign-off. rd_out is used only after an enabled read.
     - ``+test=bist``, ``+test=bist_fault``, every convolution run, the
       assertion in the crossbar, gate-level runs.
   * - R3
     - Unpack rounds 262,143 to 32,768, which wraps to -32,768. Conjugating
       an imaginary part of -262,144 gives -262,144 again.
     - high
     - Unpack clamps after rounding. Inverse passes swap real and imaginary
       parts. Negations in split-scale-merge are one bit wider. Saturation is
       symmetric to +-262,143.
     - ``+test=scaling`` with the dc case at -32,768 (-262,144 into the x
       pass) and the sat case (262,143 into unpack), bit-exact.
   * - R4
     - A gated skid buffer holding gout_valid = 1 sees no edge through a core
       reset and drives a stale beat after release. At power-up the gate's
       enable is X.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``+test=core_reset`` (gout_ready low for 1,000 cycles in an unload,
       then a core reset); the four-state run from power-up.
   * - R5
     - Qualifying ahb_hreadyout by the reset synchronizer makes a path from
       rst_fabric_n to a port, and an address phase in the first cycle after
       release is dropped with OKAY.
     - high
     - Outputs come from flops. No reset-to-output path. A transfer in the
       fabric's reset window gets ERROR. The interface document gives the
       window.
     - ``+test=fabric_reset`` (reset during a wait state, an access in the
       first cycle after the window); the constrained timing check.
   * - R6
     - A full-scale DC x line reaches 524,272 at the fourth butterfly, before
       an end-of-pass shift could act, and the sticky bit stays clear.
     - medium
     - An optional right shift per butterfly stage with rounding, saturation
       and the sticky bit at each point.
     - ``+test=scaling`` (dc, checker and sat cases), bit-exact with
       SATURATED matching the model.
   * - R7
     - The fabric holds START high through a core reset, so after release the
       core starts the abandoned convolution. A two-phase toggle replays
       after any odd count.
     - medium
     - Four-phase handshake. The fabric sees the core's reset, drops the
       request and answers ERROR. The core ignores a request until it has
       seen it low once.
     - ``+test=handshake`` (core reset 0 to 6 core cycles after each
       command).
   * - R8
     - Table load, BIST, start gives G = 0 everywhere and an all-zero result
       with no status.
     - medium
     - TABLE_LOADED, cleared by the BIST and set by a complete load. A start
       without it gets ERROR.
     - ``+test=table`` (load, BIST, start refused, reload, convolution
       checked).
   * - R9
     - The macro's Liberty already gives about 2.8 mW at 1 GHz with no
       condition on ce_in, so 3 mW on top counts each SRAM twice.
     - medium
     - SRAM clocks gated while idle. The added 3 mW is conservative until
       the first virus power run reports each SRAM's Liberty power.
     - Power by pass (``runs/power_passes.rst``, SRAM power as the
       specification counts it). The limits now add 1.52 mW, so in the
       virus's z pass sign-off counts a busy bank at 3.00 to 3.03 mW and an
       idle influence SRAM at 1.65 mW. The recorded run of release 1.1 gives
       59.28 mW for the pass, and the same pass counted as the specification
       counts it (3 mW for an SRAM whose chip select is high for 1% of the
       pass, 0.2 mW for the others) gives 56.25 mW on the same layout.
   * - R10
     - Sparse M5 to M7 straps over the logic band put most of the 18.9 mV
       limit in the rails.
     - medium
     - One M5 to M7 pitch across the logic band, sized from the multipliers'
       current density, thinner only at the pin edge. Full grid from the
       first floorplan.
     - No global-route overflow, M5 to M7 at 5 to 8% use with the full grid
       in (``runs/route_rect_only.rst``). M8 pairs at a quarter of the bump
       pitch and straps at the channel rail ends added after the drop maps,
       and a second M5 set above the pin strip for the last clock stages
       (``runs/ir_hotspots.rst``). Static drop in the virus's z pass 1.42% of
       VDD and 1.31% of VSS against 2.4% (``runs/virus_ir.rst``, release 1.1
       recorded run), with M5 at 8.3% use in the logic band.
   * - R11
     - The early SRAM clock alone does not cover the macro's 50 ps input hold
       at FF.
     - medium
     - LVT bank input registers and room for one hold cell on each SRAM
       input.
     - Sign-off hold at FF in both modes, every SRAM input pin included:
       +10.3 ps worst (``runs/signoff_2.rst``).
   * - R12
     - The macro row fits the core only if the cell area is at least
       6,930 um2.
     - medium
     - Channel width derived from the frozen outline, at least 12 um.
     - The floorplan check in CI, seen to fail on a narrow outline.
   * - R13
     - Choosing LANES = 4 to approach 48,000 cells doubles the lanes where 2
       meets the cycle limit.
     - medium
     - No change. The bank-schedule enumerator must prove LANES = 4 before it
       is chosen.
     - The enumerator at LANES = 4; conv_cycles at the chosen LANES.
   * - S1
     - A core reset alone in mid-load leaves the neighbour on beat 1,000 while
       the engine restarts at beat 0, so every later grid is shifted with no
       error.
     - high
     - A core reset sets RESTART_REQUIRED. START gets ERROR until software
       confirms with CTRL.STREAM_RESTART that the neighbour restarted both
       streams at beat 0.
     - ``+test=core_reset``.
   * - S2
     - A reset synchronizer's output falling mid-cycle reaches flop D inputs
       and clock gate enables asynchronously, so a table write can be torn
       and a gate can glitch.
     - high
     - Two plain flops follow each reset synchronizer. Only their output is
       used for synchronous resets and clock gate enables.
     - ``+test=handshake`` (reset just before a core edge during a table
       write, then reload); the crossings check (reset scheme).
   * - S3
     - A fabric reset clears the configuration while the core is capturing a
       start, so the convolution runs on a mixture of old and cleared shifts.
     - high
     - The core waits three cycles after capturing and samples the request
       again, and acts only if it is still high.
     - ``+test=fabric_reset`` (reset during a start's crossing).
   * - S4
     - A core reset shorter than a fabric cycle is never seen by the fabric,
       which waits forever for an acknowledge, so the bus hangs.
     - high
     - The core's reset is stretched to at least eight core cycles and sent
       to the fabric from a flop.
     - ``+test=core_reset`` (short pulse during a command).
   * - S5
     - A core reset in the middle of a table reload leaves TABLE_LOADED set,
       so the next start mixes two tables.
     - medium
     - A write to INFL_ADDR starts a load and clears the bit. Only 2,601
       accepted writes in order set it. A core reset clears it.
     - ``+test=table`` and ``+test=core_reset``.
   * - E1
     - Unload clamps land in bit 6. pass_index stays at 6 through the unload,
       so a bit indexed by it sets bit 6 for the unpacker's clamps and never
       sets bit 7. The sat case reads 0x7F instead of 0xFF, and a clamp in the
       unpacker alone reads 0x40.
     - serious
     - Bit 7 from the unpacker's flag alone. Bits 0 to 6 from the lanes' and
       split-scale-merge units' flags, qualified by lanes_live and ssms_live
       and indexed by pass_index.
     - ``+test=sat_passes``: case sat_unload, whose only clamp is in the
       unpacker, expecting 0x80, and case sat, expecting 0xFF.
   * - E2
     - The nearest clock leaf can be a gated clock. Lane 0's gated clock has
       leaves beside u_seq. A sticky bit on it misses its clear at START,
       because the lane clock is off in IDLE, and a bit 3 or bit 7 flop on it
       never sets. A synchronizer flop could land on a clk_core leaf.
     - serious
     - Each new flop is clocked by its clock source, traced through buffers
       and inverters and never through a clock gate. The u_seq bits go on
       ungated clk_core leaves and the synchronizers on clk_fabric leaves, each
       leaf within 24 sinks.
     - The equivalence and crossings checks of the ECO configuration on
       both grades. ``+test=sat_passes``: every single-pass case follows one
       that clamps in another pass, expecting the earlier bit cleared after
       START.
   * - E3
     - The [frozen] check and the goals fail as planned. Decoding 0x028
       changes the cones of all 32 read data flops, hreadyout and hresp, so
       cells of the start layout are removed, which the placement item fails
       unless they are listed. Hold repair and the router's disturbance exceed
       goals set from the patch netlist alone.
     - serious
     - An additive patch. The removed start cells listed under ``except``
       with a reason, and a cells_removed goal. Goals estimated with hold
       cells, buffers and disturbed nets, with the reasoning written down, and
       never moved to fit a result.
     - The ECO configuration's frozen check and goals on each grade.
   * - E4
     - The views cannot serve both revisions. The ECO changes the AHB-Lite
       input arcs, so its Liberty differs from that under ``views/`` and
       ``views/1200/``, and committing it there fails the frozen revision's
       rebuilt check. An ECO configuration with only the locked limits has no
       rebuilt entries and no 833 ps goal.
     - serious
     - An ECO configuration for each grade with its own build folder,
       committed views, rebuilt entries and the grade's period goal. The
       project overview and the integration notes say which views the chip
       takes.
     - The rebuilt check of both revisions of both grades in one
       ``make signoff``.
   * - E5
     - A pass-index delay sized to the word latency (26 to 93 cycles) counts
       the first clamps of the fused pass in bit 2.
     - minor
     - pass_index without delay, or any delay under 8 cycles.
     - ``+test=sat_passes``: case sat_fused_first (a clamp in fused item 0)
       expecting bit 3 alone, and cases sat_x to sat_inv_x (a clamp in the
       pass's last line) expecting that pass's bit alone.
   * - E6
     - Bit 7 can be set two core cycles before the core's busy level falls,
       not 4,096 cycles before (st_saturated one cycle before), and the
       crossing bound of 1 ns exceeds the 833 ps period. A read after BUSY
       falls sees the final bit only because the fabric holds BUSY one more
       fabric cycle.
     - minor
     - The crossing's written reason and the specification state the real
       margin. Bit 7's path no longer than st_saturated's.
     - ``+test=sat_passes``, last part at 0.833 ns: case sat_unload (a clamp
       only in the last grid-out beat) with STATUS and SAT_PASSES read back to
       back as BUSY falls. The whole run at 0.833 ns in the 1200 MHz
       grade's sign-off.
   * - E7
     - The interface says that every STATUS bit reads 0 after a fabric reset
       except BUSY, BIST_BUSY and CORE_IN_RESET, but the RTL keeps SATURATED,
       and the released testbench masks it.
     - minor
     - The interface of release 1.3 names SATURATED and SAT_PASSES as core
       levels that a fabric reset does not clear, for every release.
     - ``+test=sat_passes``: a fabric reset after the sat case, reading
       SAT_PASSES (0xFF) and STATUS (SATURATED alone) after the reset
       window.
   * - E8
     - The scan chains change in ways the chip sees: chain lengths and the
       chain file, and an odd count on a chain flips its scan_out driver,
       which removes a start cell. The fabric chain could end on a
       synchronizer's first stage.
     - minor
     - Each chain that takes new flops takes an even number of them, and the
       fabric chain does not end on a first stage. The chain table and the
       chain file are issued again.
     - ``scripts/scan_flush.py`` through every chain of the ECO layout of
       both grades, with the reissued chain file (``make eco-own-checks``).
   * - E9
     - A write to 0x028. Without index 10 in the read-only check, it passes
       the address check and falls into the default arm of the zero-wait
       write, which writes SHIFT_INV.
     - not graded
     - Index 10 in the read-only check. The write gets ERROR and changes
       nothing.
     - ``+test=sat_passes`` and ``+test=ahb`` of the patched bench: writes
       to 0x028 expecting ERROR, with SHIFT_INV and SHIFT_FWD read back
       unchanged.
   * - G1
     - The multipliers are hot spots too. At 1200 MHz lane 1's multipliers
       lie 0.42 mV above the logic at the 99th percentile on VDD and lane
       0's 0.52 mV on VSS, in the two south corners. Metal near one corner
       and a fallback that moves clock buffers cannot clear them, and the
       1000 MHz grade's multiplier percentiles were never recorded.
     - serious
     - The target covers the last clock stages and every multiplier group
       on both rails of both grades, metal goes to both south corners, and
       each group and grade gets three attempts before it is listed.
     - The hot-spot table by group, worst pin and 99th percentile on both
       rails of both grades, before and after each attempt
       (``runs/eco_grid_hotspots.rst``, ``scripts/ir_map.py`` on each run).
   * - G2
     - The fallback fails its own goals. cells_moved counts every moved cell
       whether [frozen] excepts it or not, and with base_layers dropped and
       no placement key nothing holds the other cells.
     - serious
     - The fallback's goals go into the configuration before its first
       layout run, with the reason, and [frozen] then keeps placement with
       the moved buffers excepted.
     - The revision's frozen and goals checks. The fallback was not tried
       in release 1.4 (both grades are metal only), so its configuration was
       never written, and the last clock stages stay listed as open.
   * - G3
     - A nets_rerouted goal from signal wires alone fails. The frozen check
       counts the supply nets, so M8 and M9 alone already reroute two, and
       later means and a second routing pass reroute more.
     - serious
     - One estimate before the first layout run over every planned means in
       both grades' hot corners, counting VDD and VSS and one rerun
       (``eco/grid_hotspots/README.rst``).
     - The revision's goals check, which passed in both grades' recorded
       and release runs (2 nets rerouted against 3,700 and 4,130).
   * - G4
     - DRC may never look at the new metal. The sample is drawn from the
       design name, seed and window and weighted by signal wires, so the
       default sample skips the same windows in every revision, and the M8
       and M9 width and V7 and V8 spacing rules are not among the stock
       classes.
     - serious
     - New shapes copy the grid's widths, spacings and via arrays. The
       windows that hold new metal are mapped against the default sample,
       further seeds run in the background, and changed windows left
       unchecked are listed.
     - The revision's drc check, the window map of ``scripts/drc_windows.py``
       and the further seeds (``runs/eco_grid_hotspots.rst``).
   * - G5
     - The configuration loses the SAT_PASSES crossing, which lived only in
       the first ECO's configuration. Including that file brings in its name,
       files, goals and [frozen], and leaving the block settings out drops
       the bump sources.
     - serious
     - The crossing moves into ``signoff/sat_passes_crossing.toml``, which
       both ECO configurations include, and the power-grid configuration
       includes the limits, the block settings and its grade's file.
     - The revision's crossings and ir checks in both grades' recorded and
       release runs, and the per-pass saturation configuration's crossings
       check, unchanged with the moved file.
   * - C1
     - The means reach too few leaves and too small a part of each drop.
       The group's 99th percentile lies between its sixth and seventh
       hottest cells, so all but about six must reach the logic's figure,
       on VDD too, where no hot bin is led by a leaf. At 1200 MHz VSS a
       second cut saves at most 0.55 of the 1.10 mV stack part against a
       0.64 mV gap.
     - serious
     - The means act on a list of every last stage above the logic's 99th
       percentile on each rail and grade, with its excess and drop split,
       and each means is estimated against each gap before the first run.
       Where the estimate falls short, the third attempt adds clones placed
       apart.
     - ``scripts/clock_scope.py`` lists and estimates, and the hot-spot
       table of each attempt on both rails of both grades
       (``runs/eco_clock_hotspots.rst``, Scope and Attempts).
   * - C2
     - Spreading to one leaf a bin does not clear the bin target, and a
       moved leaf stays in the regional drop. The hot-bin count of one
       1200 MHz DEF differed between two runs (four against three).
     - serious
     - Moved stages leave the rail's hot bins for the lowest-drop point of
       their cluster, judged again after the run. The count difference is
       traced first.
     - The trace (two tied bins at 7.757 mV for tenth place, now ranked by
       drop and index with ties counted, ``scripts/ir_map.py``) and the
       hot-bin counts of each attempt (``runs/eco_clock_hotspots.rst``).
   * - C3
     - [frozen] and the goals fail on the first hold buffer: the netlist
       item compares every pin's driver, an except entry that matches no
       change fails, and nets_rerouted counts both nets of each buffer.
     - serious
     - keep logic instead of netlist; placement and clock_tree with an
       except list generated from the kept layout's changed cells
       (``scripts/clock_frozen.py``); two nets for each clone and buffer and
       a fifth more in the nets_rerouted goal.
     - The revision's frozen and goals checks in both grades' recorded runs.
       The first generated tables failed in --only frozen runs, on the
       registers moved to clones and on hold buffers listed, and were
       mended before the recorded runs.
   * - C4
     - No sites for added stacks, and a two-cut stack is a new geometry.
       Each rail already has a single-cut stack at every M5 strap of its
       net, and supply-to-supply spacing is judged by drc alone, on a
       sample.
     - serious
     - The stack beside each listed stage is rebuilt with two cuts, each
       dimension taken from a tech LEF or deck rule
       (``eco/clock_hotspots/cuts.tcl``), and every window holding a new
       cut is checked by a judged drc run or listed.
     - The router's check in the route and finish stages, sign-off's
       routing and drc checks, drc-only seeds, and the changed-window map
       (``scripts/drc_windows.py``, ``runs/eco_clock_hotspots.rst``).
