Release 1.1 sign-off
====================

The layout that commit f39e94a builds went through the whole sign-off twice
from one fresh clone with an empty build folder. ``make signoff
SIGNOFF_FLAGS="--record -j 11"`` built it from the RTL (flow, GDS and views,
about 10 minutes), ran the whole sign-off with ``--record`` (65 minutes),
which wrote ``runs/signoff.csv`` (commit b460107), and then the project's own
checks. The release run followed on commit b460107 in the same clone, with
its own output folder:

.. code-block:: text

   signoff run signoff/spinet_fft.toml --release -j 11 --out build/signoff/release

The flow built the same layout as the working tree. The COMPONENTS to NETS
sections of the two final DEFs have the same checksum.

Recorded run
------------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  bench        15 of 15 items passed, 115 s
   PASS  coverage     5 of 5 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  crossings    7 of 7 items passed, 438 s
   PASS  gatesim      22 of 22 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  placement    4 of 4 items passed, 1217 s
   PASS  rtl          7 of 7 items passed, 1728 s
   PASS  power        4 of 4 items passed, 2043 s
   PASS  grid         7 of 7 items passed, 2171 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  parasitics   3 of 3 items passed, 2606 s
   PASS  electrical   13 of 13 items passed, 2606 s
   PASS  macros       7 of 7 items passed, 2611 s
   PASS  slack        42 of 42 items passed, 2613 s
   PASS  corners      11 of 11 items passed, 2613 s
   PASS  constrained  19 of 19 items passed, 3417 s
   PASS  exceptions   3 of 3 items passed, 3417 s
   PASS  clocks       16 of 16 items passed, 3417 s
   PASS  sdc          21 of 21 items passed, 3418 s
   PASS  ir           2 of 2 items passed, 3588 s
   PASS  routing      6 of 6 items passed, 3856 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS spinet_fft: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same layout (``make own-checks``):

.. code-block:: text

   SCAN PASS
   FOURSTATE PASS
   FOURSTATE PASS
   TARGETS PASS

Release run
-----------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  coverage     5 of 5 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  placement    4 of 4 items passed, 373 s
   PASS  crossings    7 of 7 items passed, 386 s
   PASS  grid         7 of 7 items passed, 593 s
   PASS  gatesim      22 of 22 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 768 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  macros       7 of 7 items passed, 1571 s
   PASS  rtl          7 of 7 items passed, 1601 s
   PASS  power        4 of 4 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2234 s
   PASS  electrical   13 of 13 items passed, 2541 s
   PASS  parasitics   3 of 3 items passed, 2544 s
   PASS  slack        42 of 42 items passed, 2551 s
   PASS  corners      11 of 11 items passed, 2552 s
   PASS  exceptions   3 of 3 items passed, 3424 s
   PASS  constrained  19 of 19 items passed, 3426 s
   PASS  clocks       16 of 16 items passed, 3426 s
   PASS  sdc          21 of 21 items passed, 3427 s
   PASS  ir           2 of 2 items passed, 3633 s
   PASS  routing      6 of 6 items passed, 3924 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS spinet_fft: 30 passed; not applicable: frozen, antenna, levels, faults

The release run's report has ``release: true`` and nothing in ``not_run``.
Both runs give the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, SS, func / shift
     - +35.4 / +650.0 ps
     - +29.9 / +628.0 ps
   * - hold WNS, FF
     - +10.1 ps
     - +9.0 ps
   * - placed cells, standard cell area
     - 51,461, 8,711.7 um2
     - 51,627, 8,695.9 um2
   * - SLVT share
     - 4.9%
     - 5.9%
   * - clock latency, skew, port skew, clock slew (SS)
     - 408 ps, 30 ps, 7.4 ps, 37 ps
     - 410 ps, 42 ps, 9.6 ps, 29 ps
   * - virus power in the z pass
     - 66.63 mW (2.3 mW on each SRAM)
     - 59.28 mW (1.52 mW on each SRAM)
   * - worst drop VDD / VSS
     - 10.97 / 10.74 mV
     - 9.95 / 9.14 mV
   * - DRC stock markers in the default sample
     - 135,230
     - 148,497
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
