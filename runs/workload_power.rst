Workload power against the virus
================================

Sign-off's power and IR checks run the power virus, as the locked limits
name it. ``make workload-power`` runs the same two checks on the same layout
with the sustained workload's run (``+test=workload``, two back-to-back
convolutions) in place of the virus, from a configuration that
``scripts/workload_config.py`` writes from the locked limits and the
project's configuration.

.. code-block:: text

   PASS  power        4 of 4 items passed, 647 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table:: Power over each whole run, at the typical corner (before the 3 mW added to each SRAM)
   :header-rows: 1

   * - run
     - standard cells
     - SRAMs, from their Liberty
     - total
   * - virus (sign-off run)
     - 15.1 mW
     - 6.7 mW (0.67 to 0.78 mW each)
     - 21.8 mW
   * - workload
     - 16.9 mW
     - 8.3 mW (about 0.98 mW each)
     - 25.2 mW

Over whole runs the workload draws more than the virus. Both runs average
their power from time zero, and the virus run spends about 65 us of its
139.5 us loading the influence table over the AHB-Lite port, with the
datapath and the banks idle, where the workload run spreads one table load
over two convolutions. The comparison the specification asks for, pass by
pass within one convolution, needs a power window on each run (sign-off's
``[power] from_ns`` and ``to_ns``, taken from FIGURE lines that the bench
prints at each pass), and was not made then. Until it is, it is
not known that the virus draws at least the workload's power in every pass,
and design review R1 stays open.

The drop on the workload run was still being computed when this record was
written; the virus's drop is 1.35% of VDD and 1.12% of VSS.
