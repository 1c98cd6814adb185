Per-pass saturation status
==========================

This ECO adds the read-only register SAT_PASSES (offset 0x028) to the released layouts of both speed grades.
Bit p is set by a clamp in pass p of the last convolution, in the order x, y, z, fused split-scale-merge,
inverse z, inverse y, inverse x and unload. The register and its crossing are specified in the interface and the
specification documents, marked as present from the ECO revision on.

What the change is
------------------

* u_seq gains eight sticky flops (st_sat_passes) on the ungated core clock, beside st_saturated. Bits 0 to 6 take
  the lanes' and the split-scale-merge units' clamp flags, indexed by the pass index without delay, and bit 7 takes
  the unpacker's flag alone, since the pass index stays at 6 through the unload. They clear at START and on a core
  reset, as SATURATED does.
* u_cdc gains an eight-bit two-flop synchronizer (u_sync_sat_passes) on the fabric clock.
* u_ahb decodes index 10 with new gates ORed into the address check and the read-only check, and the read data
  takes one more select input on bits 7 to 0. A write to 0x028 gets ERROR and changes nothing.

The patches apply to a copy of the released RTL, bench, model and vectors in the grade's build folder
(``build/eco/src`` or ``build/1200/eco/src``). ``rtl.patch`` holds the RTL change. ``bench.patch`` holds the
model's eight-bit report, the vector generator's new cases and the bench's checks of SAT_PASSES. The released
files in rtl/, tb/, tests/cases/, constraints/ and flow/ are not changed, so ``make signoff`` still rebuilds
release 1.2 of each grade.

How it is built
---------------

``make eco`` (with ``GRADE``) runs these stages, each from the database of the one before:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - patched copy
     - ``eco/src``
     - copies the released sources, applies the patches, writes the vectors with the patched model
   * - synthesis
     - ``eco/synth``
     - synthesizes the patched copy with the project's synthesis script
   * - netlist edit
     - ``eco/flow/1_netlist``
     - takes the changed registers' fan-in cones from the patched netlist into the frozen final database, removes
       the gates left without a load, clocks and stitches the new flops
   * - placement
     - ``eco/flow/2_place``
     - places the new cells with every unchanged cell locked
   * - routing
     - ``eco/flow/3_route``
     - routes the changed nets incrementally
   * - repair
     - ``eco/flow/4_repair``
     - repairs setup at SS and hold at FF on extracted wires, routes the repaired nets, fills the rows
   * - finish
     - ``eco/final``, ``eco/views``
     - DEF, netlist, GDS, chain file and the hand-off views of the revision

The revision is signed off by ``signoff/sat_passes.toml`` with its own build folder, views (``views/sat_passes``
and ``views/sat_passes/1200``), [frozen] table and goals.

Size goals
----------

The goals on the ECO's size were set from the patched netlist of each grade before the first layout run, and are
the same for both grades.

* Changed registers. The new registers are the 8 core bits and the 16 synchronizer flops. The decode of index 10
  changes the next state of all 32 read data flops, hreadyout and hresp, so their cones are replaced too. The
  union of these 58 registers' fan-in cones in the patched netlist holds 442 gates (446 at 1200 MHz), 201 of them
  inverters, on 2,490 placement sites. With the 24 new flops (25 sites each) the patch adds 466 cells on about
  3,090 sites.
* Dead gates. In the frozen final netlists the 34 existing registers' cones hold 429 gates (424), of which 190
  (191) feed no other register and are left without a load, on 1,281 sites.
* Repair. The frozen layouts carry about 0.41 hold buffers a flop (5,042 for 12,303 flops at 1000 MHz). The 24 new
  flops and the 34 new data inputs give about 24 hold cells by that ratio. The fabric cones have 2.5 ns and the
  eight core bits a short path from the pass index, so setup repair should need few buffers. The estimate allows 50 repair
  cells in all.
* Fill. The rows are filled with two-site fillers. Cells placed where fillers stood remove about one filler for
  every two sites (about 1,700 for 3,350 sites of new and repair cells), and the sites of the dead gates are
  filled again (about 650 fillers and a few half-site pieces).
* Nets. The patch adds about 516 nets (442 gate outputs, 24 flop outputs and the repair buffers' nets). About
  232 existing nets feed the new cones and about 190 fed the old ones, which overlap largely, and the 34 data
  inputs, up to four clock leaves and the four scan hops around the new flops change too. The incremental router
  also reroutes some neighbours, taken as a fifth on top.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cells_added
     - 466 patch cells, 50 repair cells, about 700 fillers
     - at most 1,500
   * - cells_removed
     - 190 dead gates, about 1,700 fillers
     - at most 2,400
   * - cells_moved
     - every unchanged cell is locked
     - 0
   * - nets_rerouted
     - about 516 new and 450 changed nets, a fifth more for the router
     - at most 1,400

The recorded runs of release 1.3 measured 472 and 479 cells added (1000 and 1200 MHz), 164 and 170 removed, none
resized or moved, and 1,042 and 1,048 nets rerouted, all within the goals (run record *Per-pass saturation ECO*).
Sign-off counts no filler, so the goals on added and removed cells, which allowed for fillers, are looser than the
patch and its repair cells needed. They stay as set before the first layout run. The dead gates were fewer than
estimated (164 and 170 against 190 and 191) because the estimate left out the inverters that also drive the
ahb_hrdata output buffers.
