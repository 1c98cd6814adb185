Second whole sign-off
=====================

The layout with M7 on the M5 and M6 pitch and the ECO round's slew repair on
the scan enable's tree went through the whole sign-off with ``--record``
(52 minutes), which wrote ``runs/signoff.csv``. It passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1873 s
   PASS  slack        42 of 42 items passed, 1881 s
   PASS  drc          3 of 3 items passed, 1915 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: the deck ran on 170 of the die's 850 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  clocks       16 of 16 items passed, 2622 s
   PASS  routing      6 of 6 items passed, 3092 s
   SIGNOFF PASS spinet_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup WNS, SS (func)
     - +36.2 ps
     - +36.7 ps
   * - hold WNS, FF (func and shift)
     - +5.3 ps
     - +10.3 ps
   * - M7.W.2 markers in the sampled windows
     - 59
     - 0
   * - scan enable pins over the slew limit
     - 8
     - 0
   * - clock latency, skew, port skew, clock slew (SS)
     -
     - 415 ps, 39 ps, 6.5 ps, 33 ps
   * - static drop on the virus
     -
     - 1.35% (9.5 mV)
   * - power on the virus, of it the SRAMs
     - 51.6 mW
     - 51.8 mW, 36.7 mW
   * - placed cells, cell area, utilization
     - 51,377, 8,675 um2
     - 51,910, 8,737 um2, 53.3%
   * - wire length, vias
     - 422,240 um
     - 425,593 um, 505,081

The SRAMs' 36.7 mW are the 3 mW added to each macro and 0.67 mW each from
the macro's own Liberty on this workload.

Not checked by this run: the kit has no antenna rules, the platform has no
layout of fakeram7_2048x39 (drc and lvs take it by its LEF pins), the deck
ran on a fifth of the die's windows, and paths through the SRAM rest on its
typical-only view with the 10% derate. The views in ``build/views/`` are
not read by sign-off.
