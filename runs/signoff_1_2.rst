Release 1.2 sign-off
====================

Release 1.2 signs off two speed grades of the block from one checkout: the
default grade with clk_core at 1000 ps and the 1200 MHz grade with clk_core
at 833 ps. Both grades' whole sign-off runs built commit 4f3a949 from one
fresh clone with an empty build folder, one whole run at a time:

.. code-block:: text

   make signoff GRADE=1200 SIGNOFF_FLAGS="--record -j 10"
   make signoff SIGNOFF_FLAGS="--record -j 11"

Each built its grade from the RTL (flow, GDS and views, about 10 minutes),
ran the whole sign-off with ``--record`` (about 65 minutes) and then the
project's own checks. Between the two recorded runs the machine was
replaced, which emptied the clone's build folder; the 1200 MHz grade's
recorded rows in ``runs/signoff.csv`` had been written and were kept, and the
default grade's recorded run was made again on the new machine from an empty
build folder. Its output folder survives; the 1200 MHz grade's recorded run's
folder does not, so its check table below is the one printed by the run.
Both grades' rows went into ``runs/signoff.csv`` in commit 459c069.

The release runs followed on commit 459c069 in the same clone, each with its own
output folder, one at a time:

.. code-block:: text

   make signoff GRADE=1200 SIGNOFF_FLAGS="--release -j 11" SIGNOFF_OUT=build/signoff/release_1200
   make signoff SIGNOFF_FLAGS="--release -j 11" SIGNOFF_OUT=build/signoff/release_1000

From 4f3a949, commit 459c069 changes ``runs/signoff.csv`` and the worst-path
report script (``scripts/worst_paths.py``, which neither the flow nor the
sign-off runs), so neither release run rebuilt a stage: each judged the layout that its grade's recorded
run had built.

The default grade's final DEF has the same checksum as release 1.1's
(``c14ac086``), and its views are byte for byte those of release 1.1. The
1200 MHz grade's views, rebuilt on the new machine, are byte for byte those
committed under ``views/1200/``.

1200 MHz grade
--------------

The recorded run gave SIGNOFF PASS with 29 checks passed and none failed.
Its output folder and log were lost with the machine, so that result and its
rows in ``runs/signoff.csv`` are what remains of it. The project's own checks
after it had failed to start, because the disk had filled; they were run
again on the same layout (SCAN PASS, FOURSTATE PASS twice, TARGETS PASS), and
that output was lost too. The release run below repeats the whole sign-off
and the own checks on the rebuilt layout of the grade.

Release run:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  coverage     5 of 5 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  crossings    7 of 7 items passed, 369 s
   PASS  placement    4 of 4 items passed, 567 s
   PASS  gatesim      22 of 22 items passed, 701 s
   PASS  grid         7 of 7 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 763 s
   PASS  lvs          7 of 7 items passed, 998 s
   PASS  rtl          7 of 7 items passed, 1600 s
   PASS  macros       7 of 7 items passed, 1626 s
   PASS  power        4 of 4 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  electrical   13 of 13 items passed, 2471 s
   PASS  parasitics   3 of 3 items passed, 2476 s
   PASS  slack        42 of 42 items passed, 2480 s
   PASS  corners      11 of 11 items passed, 2480 s
   PASS  exceptions   3 of 3 items passed, 3279 s
   PASS  constrained  19 of 19 items passed, 3279 s
   PASS  clocks       16 of 16 items passed, 3279 s
   PASS  sdc          21 of 21 items passed, 3280 s
   PASS  ir           2 of 2 items passed, 3526 s
   PASS  routing      6 of 6 items passed, 3644 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed (``make own-checks GRADE=1200``, as
part of ``make signoff``):

.. code-block:: text

   SCAN PASS
   FOURSTATE PASS
   FOURSTATE PASS
   TARGETS PASS

``TARGETS PASS`` includes the core period: 0.833 ns timed by sign-off in the
release run's report, against the grade's 833 ps.

Default grade
-------------

Recorded run:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        15 of 15 items passed, 107 s
   PASS  coverage     5 of 5 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  crossings    7 of 7 items passed, 339 s
   PASS  gatesim      22 of 22 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  placement    4 of 4 items passed, 829 s
   PASS  lvs          7 of 7 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1489 s
   PASS  electrical   13 of 13 items passed, 1707 s
   PASS  parasitics   3 of 3 items passed, 1709 s
   PASS  slack        42 of 42 items passed, 1712 s
   PASS  corners      11 of 11 items passed, 1712 s
   PASS  grid         7 of 7 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 1990 s
   PASS  macros       7 of 7 items passed, 2021 s
   PASS  constrained  19 of 19 items passed, 2642 s
   PASS  clocks       16 of 16 items passed, 2642 s
   PASS  exceptions   3 of 3 items passed, 2642 s
   PASS  sdc          21 of 21 items passed, 2643 s
   PASS  power        4 of 4 items passed, 2931 s
   PASS  routing      6 of 6 items passed, 3220 s
   PASS  ir           2 of 2 items passed, 3407 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS spinet_fft: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same layout (``make own-checks``):

.. code-block:: text

   SCAN PASS
   FOURSTATE PASS
   FOURSTATE PASS
   TARGETS PASS

Release run:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        15 of 15 items passed, 98 s
   PASS  coverage     5 of 5 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    7 of 7 items passed, 365 s
   PASS  gatesim      22 of 22 items passed, 598 s
   PASS  placement    4 of 4 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  lvs          7 of 7 items passed, 821 s
   PASS  grid         7 of 7 items passed, 1212 s
   PASS  rtl          7 of 7 items passed, 1512 s
   PASS  power        4 of 4 items passed, 1520 s
   PASS  macros       7 of 7 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  parasitics   3 of 3 items passed, 2128 s
   PASS  electrical   13 of 13 items passed, 2128 s
   PASS  slack        42 of 42 items passed, 2130 s
   PASS  corners      11 of 11 items passed, 2130 s
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  constrained  19 of 19 items passed, 2722 s
   PASS  exceptions   3 of 3 items passed, 2722 s
   PASS  clocks       16 of 16 items passed, 2722 s
   PASS  sdc          21 of 21 items passed, 2722 s
   PASS  routing      6 of 6 items passed, 3053 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS spinet_fft: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed:

.. code-block:: text

   SCAN PASS
   FOURSTATE PASS
   FOURSTATE PASS
   TARGETS PASS

Figures
-------

``runs/grades.rst`` sets the two grades side by side from the release runs'
reports. Both release reports have ``release: true`` and nothing in
``not_run``. The default grade's release run gives every figure of its
recorded run unchanged (the two ``report.json`` compared figure by figure,
run times aside), and each release run's record check held its figures to
the grade's rows in ``runs/signoff.csv``.

Against release 1.1, the default grade's figures are those of release 1.1's
record (run record *Release 1.1 sign-off*), since its layout is the same; the
two grades differ as ``runs/grades.rst`` shows. The 1200 MHz grade reaches
833 ps with 2,142 more placed cells (+4.1%), 252 um2 more cell area (+2.9%),
SLVT on 8.1% of its cells against 5.9%, and 9.5 mW more in the virus's z
pass.
