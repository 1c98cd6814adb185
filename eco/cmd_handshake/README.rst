Command handshake and refused BIST_START
========================================

This functional ECO mends two faults of the command crossing and the AHB-Lite slave on release 1.4 of both
speed grades. It is built on the power-grid revision's final layout and keeps its supply metal.

What the change is
------------------

* u_cdc gains a core flop, core_active_q, which is high from the capture of a request until the cycle in which
  the core's side of the handshake returns to idle with its acknowledge low, and low in core reset. It falls in
  the same cycle as ack_q. A two-flop synchronizer (u_sync_core_active) takes it to the fabric, and fab_cmd_idle
  also waits for it to be low. A fabric reset that drops a request which the core has already taken now holds
  the next request back until the core has finished the old command, so the old acknowledge is never taken as
  the answer to the new one.
* A START or BIST_START that a fabric reset cut off may still have started the core, which the fabric learns only
  when the busy level has crossed. u_ahb now refuses with ERROR a command whose request is not yet up, and a
  table write in its data cycle, once BUSY or BIST_BUSY is seen, as it refuses them at the address phase. The
  core raises its busy level two core cycles before core_active falls, so the fabric sees it before it could
  raise the next request.
* u_ahb clears BIST_RESULT, BIST_DONE, the table's load order and TABLE_LOADED when a BIST_START completes with
  OKAY, where it cleared them when the write data was checked. A BIST_START that a core reset turns into ERROR
  now changes nothing, as the interface requires of every write that gets ERROR. No other register of the slave
  changes before its command completes.

``rtl.patch`` holds the RTL change and ``bench.patch`` the bench's new tests. The configuration allows twelve
listed bench runs, which the released list already fills, so the tests run at the end of two listed runs:
``reset_cmd`` (table accesses, STARTs and BIST_STARTs cut by a short fabric reset, swept over the reset's time and
the clock phase at 833 ps and 1000 ps) in ``+test=fabric_reset``, and ``bist_refused`` (a BIST_START cut by a
core reset after a BIST with a stuck bit) in ``+test=bist_fault``. Both patches apply after the per-pass saturation revision's patches to a copy of the released sources in the grade's build
folder (``build/cmd/src`` or ``build/1200/cmd/src``), and the released files are not changed.

How it is built
---------------

``make cmd`` (with ``GRADE``) runs the stages of the per-pass saturation ECO (``eco/sat_passes``: patched copy,
synthesis, netlist edit, placement, routing, repair), with this revision's ``settings.tcl``, from the power-grid
revision's final database, and then the GDS and the views. Every unchanged cell is locked. The revision is
signed off by ``signoff/cmd_handshake.toml`` with its own build folder, views (``views/cmd_handshake`` and
``views/cmd_handshake/1200``), [frozen] table and goals.

Scan chains
-----------

The new core flop is one flop, so the clk_core chain that takes it would change polarity. The netlist edit puts
it into the nearest chain whose path from its last flop to scan_out holds a buffer that drives that path alone,
and swaps that buffer for the inverter of the same drive and threshold, which is narrower and stays in its
place. Every chain still passes its input through uninverted. The two synchronizer flops join chain 16.

Size goals
----------

The goals were set from the netlist edit of each grade before the first layout run, and are the same for both
grades. They were first set for the RTL change without the busy refusal, and the goal on removed cells was
raised from 360 to 400 from the netlist edit of the final change, before its layout was run. The goal on
rerouted nets was 1,300 at first, and the first recorded run of the 1000 MHz grade failed it with 1,389: the
estimate had left out the nets of the removed cells, which sign-off counts. The final DEF differs from the
power-grid revision's in the wires of 535 new nets and 466 others (449 of them changed by the edit, 17 moved
by the router), and 388 nets went with their cells, which is 1,389. The goal was then set to 1,650 from the
corrected estimate, for both grades.

* Changed registers. The change reaches the next state of 102 existing registers: the request and the 74 held
  command bits of u_cdc (the held data loads with the request), issued_q, command_phase_q, hreadyout_q and
  hresp_q, the ten BIST_RESULT bits, BIST_DONE, the load order, TABLE_LOADED and read data bits 0 to 9, which
  take STATUS and BIST_RESULT. Their cones and those of the three new flops hold 522 gates at 1000 MHz and 521 at
  1200 MHz, so the edit adds 525 and 524 cells.
* Dead gates. The old cones leave 388 and 384 gates without a load, which the edit removes.
* Repair. The frozen layouts carry about 0.41 hold buffers a flop. The 3 new flops and the 99 changed data
  inputs give about 42 hold cells by that ratio, and setup repair should need few. The estimate allows 60.
* Resized. One scan path buffer becomes an inverter.
* Nets. The edit makes 525 and 524 new nets and changes the pins of 449 and 446. With about 60 repair nets and
  a fifth more for neighbours that the incremental router moves, about 1,240. Sign-off also counts the net of
  every removed cell as rerouted, 388 and 384 more, which makes about 1,630.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cells_added
     - 525 or 524 patch cells, 60 repair cells
     - at most 600
   * - cells_removed
     - 388 or 384 dead gates
     - at most 400
   * - cells_resized
     - one scan path buffer
     - at most 1
   * - cells_moved
     - every unchanged cell is locked
     - 0
   * - nets_rerouted
     - about 1,030 new and changed nets, a fifth more for the router, and the nets of the removed cells
     - at most 1,650
