Power virus against the workload, pass by pass
==============================================

Release 1.1 counts the SRAMs as the specification does beside sign-off's own
count, and reruns the closest passes on its layout. Release 1.2 runs more
passes on that layout and six passes and the whole convolution on the
1200 MHz grade's (The 1200 MHz grade, below). Release 1.3 runs seven passes on
its ECO revision (ECO revisions, below). The first sections below record the
runs of release 1.0, whose figures include the 2.3 mW then added to each SRAM.

The power virus must draw at least the workload's power in every pass of a
convolution (design review R1). Over whole runs the workload drew more,
because the virus run spends almost half its time loading the influence
table. We therefore compared the two runs pass by pass on one layout.

Both runs print the boundaries of their first convolution as ``FIGURE``
lines (``pass_load_ns`` to ``pass_end_ns``, see the verification notes), and
``scripts/power_passes.py`` runs sign-off's power check once for each run and
pass, with ``[power] from_ns`` and ``to_ns`` set to the pass's two figures, in
configurations that ``scripts/workload_config.py`` writes from the project's.
All twenty runs read the final layout that commit c429322 builds, the one that
the recorded and the release sign-off runs judged, with its extracted
parasitics, at the typical corner and the signed-off period. The figures
include the limits' 2.3 mW added to each SRAM. A first set of runs on the
layout of commit 229621b, before the M8 change, gave the same order within
0.3 mW.

.. code-block:: text

   python3 scripts/power_passes.py --jobs 3 --layout build/layouts/try2 --out build/signoff/passes_try2
   note: activity is counted from 85804.1 to 94095 ns of the run's 139527
   note: activity is counted from 85811.1 to 94102 ns of the run's 213895

.. list-table:: Power by pass (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - virus
     - workload
     - virus / workload
     - virus, standard cells
     - workload, standard cells
   * - grid load
     - 4.09
     - 41.83
     - 40.95
     - 1.022
     - 6.65
     - 5.77
   * - x
     - 8.28
     - 64.87
     - 63.70
     - 1.018
     - 29.65
     - 28.51
   * - y
     - 8.29
     - 66.58
     - 65.75
     - 1.013
     - 31.35
     - 30.53
   * - z
     - 8.29
     - 66.63
     - 65.96
     - 1.010
     - 31.41
     - 30.74
   * - fused
     - 16.42
     - 44.31
     - 41.54
     - 1.067
     - 13.10
     - 10.32
   * - inverse z
     - 8.29
     - 66.62
     - 57.48
     - 1.159
     - 31.39
     - 22.33
   * - inverse y
     - 8.29
     - 66.59
     - 63.89
     - 1.042
     - 31.37
     - 28.71
   * - inverse x
     - 8.27
     - 66.48
     - 65.47
     - 1.015
     - 31.23
     - 30.23
   * - grid unload
     - 4.09
     - 42.47
     - 41.90
     - 1.014
     - 7.02
     - 6.47
   * - whole convolution
     - 74.33
     - 59.05
     - 56.56
     - 1.044
     - 24.69
     - 22.22

The virus draws more than the workload in every pass, so R1 is closed
without a change to the virus. The margin is smallest in the y and z passes
(1.3% and 1.0%), where both runs keep every bank and both lanes busy and
differ only in their data. The SRAMs draw the same in both runs, 12.2 mW of
Liberty power in the FFT passes and 8.2 mW in the fused pass on top of the
23 mW added, because their activity follows the schedule and not the data.

The z pass is the virus's highest-power pass, 66.63 mW against 66.48 to
66.62 mW in the other 32-point passes and 64.87 mW in the x pass, and
sign-off's power and IR checks take its window. The influence table load over AHB-Lite lies before
``pass_load_ns`` and outside every window.

SRAM power as the specification counts it
-----------------------------------------

The specification counts an SRAM at 3 mW in a pass that accesses it and at
0.2 mW in a pass that does not. Sign-off counts each SRAM's Liberty power
plus one figure from the limits for every instance, 2.3 mW when the runs
above were made and 1.52 mW since. We recounted the twenty runs above both
ways from their power per instance and their activity:

.. code-block:: text

   python3 scripts/power_passes.py --tabulate --out build/signoff/passes_try2 --macro-mw 2.3

The script first checks that each run's total is its instances' power plus
2.3 mW for each of the ten SRAMs, then puts the limits' 1.52 mW in its place.
Sign-off's count below is therefore a recount of the same instance power, not
a new run. Standard-cell power is the same in both counts.

We read "accesses it in the pass" from the chip selects in each run. An SRAM
is accessed in a pass when its ``ce_in`` is high for at least 1% of the pass's
window, by the static probability in the window's activity.
``sram_access.tsv`` beside the table lists the figure for every SRAM and pass.

* The banks' chip selects are high about half the time in the 32-point
  passes and a quarter of the time in the fused pass.
* infl0 and infl1 are read only in the fused pass, 41% and 9% of the time.
* infl0's chip select also rises once, half a cycle before the z window
  closes. This is the fused pass's first influence read, placed there
  because the window edges come from the grid ports and the specified pass
  lengths. At 0.006% of the window it does not count as an access of the z
  pass.

.. list-table:: Power by pass with the SRAMs counted two ways (mW), layout of commit c429322
   :header-rows: 1

   * - pass
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
   * - grid load
     - bank0 to bank7
     - 34.03
     - 33.15
     - 31.05
     - 30.17
   * - x
     - bank0 to bank7
     - 57.07
     - 55.90
     - 54.05
     - 52.91
   * - y
     - bank0 to bank7
     - 58.78
     - 57.95
     - 55.75
     - 54.93
   * - z
     - bank0 to bank7
     - 58.83
     - 58.16
     - 55.81
     - 55.14
   * - fused
     - all ten
     - 36.51
     - 33.74
     - 43.10
     - 40.32
   * - inverse z
     - bank0 to bank7
     - 58.82
     - 49.68
     - 55.79
     - 46.73
   * - inverse y
     - bank0 to bank7
     - 58.79
     - 56.09
     - 55.77
     - 53.11
   * - inverse x
     - bank0 to bank7
     - 58.68
     - 57.67
     - 55.63
     - 54.63
   * - grid unload
     - bank0 to bank7
     - 34.67
     - 34.10
     - 31.42
     - 30.87
   * - whole convolution
     - all ten
     - 51.25
     - 48.76
     - 54.69
     - 52.22

Both runs access the same SRAMs in every pass, so the virus leads the
workload in each pass by its standard cells alone, by either count.

The z pass is the virus's highest pass by both counts, and sign-off's power
and IR checks stay on its window. By the specification's count it leads the
inverse z pass by 0.02 mW and the y pass by 0.06 mW. The three passes keep
both lanes and all eight banks busy and differ only in their data.

The fused pass reads all ten SRAMs, but each at a lower rate, so their
Liberty power is 0.37 to 1.24 mW. Sign-off counts its SRAMs 6.59 mW below the
specification's 30 mW. Even by the specification's count the fused pass is
12.7 mW below the z pass, because the lanes' rotators are idle in it and its
standard cells draw 13.1 mW against 31.4 mW.

In the z pass sign-off counts the SRAMs 3.0 mW above the specification. A
busy bank counts 3.00 to 3.03 mW, as specified, but an idle influence SRAM
counts 1.65 mW against 0.2 mW, because one figure serves every instance. The
drop in that window is therefore slightly pessimistic, and never an
under-count.

On the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the four passes closest to the top again on the release 1.1 layout,
the one that the recorded run judged, with the limits' 1.52 mW, each run and
pass in its own sign-off run:

.. code-block:: text

   python3 scripts/power_passes.py --jobs 2 --cores 2 --layout build/layouts/final \
       --out build/signoff/passes11 --only-pass y --only-pass z --only-pass fused --only-pass "inverse z"

``build/layouts/final`` holds a copy of that layout. The virus's z pass gives
59.28 mW, as in the recorded run.

.. list-table:: Power by pass on the release 1.1 layout (mW)
   :header-rows: 1

   * - pass
     - SRAMs accessed
     - virus, sign-off
     - workload, sign-off
     - virus, specification
     - workload, specification
   * - y
     - bank0 to bank7
     - 59.23
     - 58.40
     - 56.20
     - 55.37
   * - z
     - bank0 to bank7
     - 59.28
     - 58.62
     - 56.25
     - 55.58
   * - fused
     - all ten
     - 36.67
     - 33.88
     - 43.25
     - 40.46
   * - inverse z
     - bank0 to bank7
     - 59.27
     - 50.14
     - 56.24
     - 47.19

The order is the same as on the 1.0 layout. The z pass stays the virus's
highest by both counts, 0.01 mW above the inverse z pass, and the fused pass
stays 13.0 mW below it by the specification's count.

For release 1.2 the inverse y and inverse x passes, 0.04 and 0.15 mW below
the z pass on the 1.0 layout, and the whole convolution were run on the same
layout too, rebuilt from commit 4f3a949 in a fresh clone (its final DEF has
the checksum of release 1.1's), in two calls into one folder:

.. code-block:: text

   python3 scripts/power_passes.py --grade 1000 --only-pass "whole convolution" --only-pass "inverse y" \
       --jobs 2 --cores 2 --out build/signoff/passes1000_more
   python3 scripts/power_passes.py --grade 1000 --only-pass "inverse x" \
       --jobs 2 --cores 2 --out build/signoff/passes1000_more

.. list-table:: The inverse y and x passes and the whole convolution on the release 1.1 layout (mW)
   :header-rows: 1

   * - pass
     - SRAMs accessed
     - virus, sign-off
     - workload, sign-off
     - virus, specification
     - workload, specification
   * - inverse y
     - bank0 to bank7
     - 59.24
     - 56.57
     - 56.21
     - 53.58
   * - inverse x
     - bank0 to bank7
     - 59.12
     - 58.13
     - 56.06
     - 55.08
   * - whole convolution (74.33 us)
     - all ten
     - 51.59
     - 49.11
     - 55.04
     - 52.57

The inverse y pass is 0.04 mW below the z pass by both counts and the
inverse x pass 0.16 to 0.19 mW, as on the 1.0 layout, so the z pass is the
virus's highest of the six passes run on this layout. The grid load, x and
grid unload passes were not run on it; on the 1.0 layout their standard
cells drew 1.8 mW (x) to 24.8 mW (grid load) less than the z pass's, and the
two layouts differ by 0.44 mW in the z pass.

Over the whole convolution the workload draws 49.11 mW by sign-off's count
and 52.57 mW by the specification's, that is 3,650 nJ and 3,908 nJ a
convolution of 74.33 us. These are the default grade's energy figures in the
README.

The 1200 MHz grade
------------------

The 1200 MHz grade's layout (commit 4f3a949, ``make ... GRADE=1200``, rebuilt
in a fresh clone; its views are byte for byte those committed) was run in six
of the nine passes and over the whole convolution, each run and pass in its
own sign-off run at 833 ps, in two calls into one folder, then tabulated
together:

.. code-block:: text

   python3 scripts/power_passes.py --grade 1200 --only-pass "inverse y" --only-pass "inverse x" \
       --jobs 2 --cores 2 --out build/signoff/passes1200_rest
   python3 scripts/power_passes.py --grade 1200 --only-pass z --only-pass "inverse z" --only-pass y \
       --only-pass x --only-pass "whole convolution" --jobs 2 --cores 2 --out build/signoff/passes1200_rest
   python3 scripts/power_passes.py --grade 1200 --tabulate --only-pass x --only-pass y --only-pass z \
       --only-pass "inverse z" --only-pass "inverse y" --only-pass "inverse x" \
       --only-pass "whole convolution" --out build/signoff/passes1200_rest

The same passes had been run on the earlier machine with the same figures to
the last digit shown.

.. list-table:: Power by pass, 1200 MHz grade (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus, standard cells
     - workload, standard cells
   * - x
     - 6.90
     - 66.54
     - 65.11
     - 61.34
     - 59.94
     - 36.94
     - 35.54
   * - y
     - 6.91
     - 68.73
     - 67.71
     - 63.51
     - 62.49
     - 39.11
     - 38.09
   * - z
     - 6.91
     - 68.80
     - 67.99
     - 63.59
     - 62.77
     - 39.19
     - 38.37
   * - inverse z
     - 6.91
     - 68.71
     - 57.30
     - 63.50
     - 52.19
     - 39.10
     - 27.79
   * - inverse y
     - 6.91
     - 68.75
     - 65.41
     - 63.53
     - 60.26
     - 39.13
     - 35.86
   * - inverse x
     - 6.96
     - 68.40
     - 67.21
     - 63.23
     - 62.04
     - 38.83
     - 37.64
   * - whole convolution
     - 61.99
     - 59.32
     - 56.24
     - 60.76
     - 57.71
     - 30.76
     - 27.71

Both runs access bank0 to bank7 in each of the six passes and all ten SRAMs
over the whole convolution, so the virus leads the workload in each pass by
its standard cells alone, by either count. The z pass is the virus's highest
of the six, 0.05 mW above the inverse y pass by both counts, and sign-off's
power and IR checks on the grade stay on its window.

The grid load, fused and grid unload passes were not run on this grade. On
the default grade's layouts their standard cells drew 18 to 25 mW less than
the z pass's, and by the specification's count the fused pass was 13.0 mW
below the z pass.

Over the whole convolution of 61.99 us the workload draws 56.24 mW by
sign-off's count and 57.71 mW by the specification's, that is 3,486 nJ and
3,577 nJ a convolution, against 3,650 nJ and 3,908 nJ in the default grade.
By sign-off's count the standard cells take about the same energy in both
grades (1,718 nJ against 1,678 nJ of the workload), and the SRAMs less at
1200 MHz (1,769 nJ against 1,973 nJ), because sign-off's 1.52 mW on each
SRAM is a fixed power that the shorter convolution draws for less time.

ECO revisions
-------------

An ECO revision has its own sign-off configuration, which includes the
limits, ``signoff/block.toml`` and its grade's file, named
``signoff/STEM_$grade.toml`` after the configuration
(``signoff/grade_$grade.toml`` for the frozen revision). Both scripts take
the configuration with ``--config``:

.. code-block:: text

   python3 scripts/power_passes.py --config signoff/sat_passes.toml --grade 1000 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/sat_passes.toml --grade 1200 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/grid_hotspots.toml --grade 1000 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/grid_hotspots.toml --grade 1200 --jobs 2 --cores 2

The runs go to ``build/signoff/passes_STEM_GRADE`` unless ``--out`` is
given, and ``--only-pass`` and ``--tabulate`` work as for the frozen
revision. The power check reads the revision's design description, with the
patched bench and vectors that it names, and the final DEF, so ``make eco``
(with ``GRADE=1200`` for the other grade) must have built them. The grid
revision's configuration names the per-pass saturation revision's design
description, so that revision's ``design.json`` and ``src`` folder must be in
place beside the grid revision's final layout.

Included files cannot override one another, so ``scripts/workload_config.py``
writes every include out into one file and changes only the run, the
``[power]`` window and, with ``--layout``, the layout's folder. It leaves out
``[frozen]`` and the goals on the frozen check's figures (``cells_added`` to
``nets_rerouted``). A power-only run does not run that check, and
``[frozen] start`` names the frozen revision's DEF, which a build of the ECO
alone does not hold. The other goals are kept, and none is judged in a run
with ``--only power``.

The script had stopped on the frozen revision's configuration since the
block's settings moved to ``signoff/block.toml`` (commit 0899d29). For both
grades, with and without a window, the configurations it now writes are the
ones it wrote from that configuration before the move, except for the two
comment lines that the move added to the header.

A window takes 11 minutes with two runs side by side at ``-j 2`` (the
virus's z window 11.1 minutes, the workload's 11.6), and 13 to 14 minutes when
the two runs are held to four cores on a loaded machine. All 18 windows of a
revision and grade therefore take about two hours. Note that a run at ``-j 2``
keeps up to three processes busy (two compiler jobs beside OpenROAD), so two
runs side by side need ``taskset`` or the like to stay within four cores.

Per-pass saturation revision at 1000 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's layout is the one that the release 1.3 runs signed off (final
DEF md5 14399ac12358...), copied with its design description and patched copy
into the build folder of a clone of commit 00b0d94 carrying the two scripts as
they are committed with this section. Each run and pass ran in
its own sign-off run at ``-j 2``, two at a time. The second call was held to
four cores from the start, and the first from its fifth minute:

.. code-block:: text

   python3 scripts/power_passes.py --config signoff/sat_passes.toml --grade 1000 --only-pass z \
       --jobs 2 --cores 2 --out build/signoff/passes_sat_passes_1000
   taskset -c 11-14 python3 scripts/power_passes.py --config signoff/sat_passes.toml --grade 1000 \
       --only-pass "grid load" --only-pass x --only-pass y --only-pass fused --only-pass "inverse z" \
       --only-pass "inverse y" --only-pass "inverse x" --only-pass "grid unload" \
       --only-pass "whole convolution" --jobs 2 --cores 2 --out build/signoff/passes_sat_passes_1000
   python3 scripts/power_passes.py --config signoff/sat_passes.toml --grade 1000 --tabulate \
       --only-pass "grid load" --only-pass x --only-pass y --only-pass z --only-pass fused \
       --only-pass "inverse z" --only-pass "inverse y" --out build/signoff/passes_sat_passes_1000

The virus's z window gives 59.315 mW, the recorded run's figure
(``runs/signoff.csv``) to the last digit, and its activity covers the same
85804.1 to 94095 ns of the run.

.. list-table:: Power by pass, per-pass saturation revision at 1000 MHz (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus, standard cells
     - workload, standard cells
   * - grid load
     - 4.09
     - bank0 to bank7
     - 34.19
     - 33.29
     - 31.21
     - 30.31
     - 6.81
     - 5.91
   * - x
     - 8.28
     - bank0 to bank7
     - 57.54
     - 56.37
     - 54.51
     - 53.37
     - 30.11
     - 28.97
   * - y
     - 8.29
     - bank0 to bank7
     - 59.26
     - 58.43
     - 56.23
     - 55.40
     - 31.83
     - 31.00
   * - z
     - 8.29
     - bank0 to bank7
     - 59.31
     - 58.65
     - 56.28
     - 55.62
     - 31.88
     - 31.22
   * - fused
     - 16.42
     - all ten
     - 36.70
     - 33.91
     - 43.28
     - 40.49
     - 13.28
     - 10.49
   * - inverse z
     - 8.29
     - bank0 to bank7
     - 59.30
     - 50.18
     - 56.27
     - 47.22
     - 31.87
     - 22.82
   * - inverse y
     - 8.29
     - bank0 to bank7
     - 59.27
     - 56.60
     - 56.24
     - 53.61
     - 31.84
     - 29.21

The second call was stopped after the inverse y pass, for lack of time, and
the table is of the seven passes that had finished. The ECO adds 0.03 to
0.04 mW to both runs in each pass that was also run on the frozen layout of
release 1.1 (y, z, fused, inverse z and inverse y), and the SRAMs are
accessed as on that layout. The z pass stays the virus's highest, 0.01 mW
above the inverse z pass by both counts as on the frozen layout, so
sign-off's power and IR checks keep its window on this revision too. The
virus leads the workload in every pass that was run.

The inverse x and grid unload passes and the whole convolution were not run
on this revision, nor any pass of its 1200 MHz grade.

Release 1.4
-----------

Every pass of both runs was measured on the power-grid revision of both
grades, on the final layouts (md5 e5636765... at 1000 MHz and 708e0123... at
1200 MHz) in the development build of commit 20a7152, each window in its own
sign-off run at ``-j 2``:

.. code-block:: text

   python3 scripts/power_passes.py --config signoff/grid_hotspots.toml --grade 1000 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/grid_hotspots.toml --grade 1200 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/grid_hotspots.toml --grade G --tabulate --only-pass ...

Windows that the full disk or the memory shortage stopped
were run again with ``--only-pass`` and ``--jobs 1``, and the 1200 MHz grade's
grid unload windows in an output folder of their own, moved into the grade's
folder before the table was made. The whole convolution was not run.

.. list-table:: Power by pass, power-grid revision at 1000 MHz (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus / workload, sign-off
   * - grid load
     - 4.09
     - bank0 to bank7
     - 34.19
     - 33.29
     - 31.21
     - 30.31
     - 1.027
   * - x
     - 8.28
     - bank0 to bank7
     - 57.54
     - 56.38
     - 54.52
     - 53.38
     - 1.021
   * - y
     - 8.29
     - bank0 to bank7
     - 59.27
     - 58.44
     - 56.24
     - 55.41
     - 1.014
   * - z
     - 8.29
     - bank0 to bank7
     - 59.32
     - 58.66
     - 56.29
     - 55.62
     - 1.011
   * - fused
     - 16.42
     - all ten
     - 36.70
     - 33.91
     - 43.29
     - 40.50
     - 1.082
   * - inverse z
     - 8.29
     - bank0 to bank7
     - 59.31
     - 50.18
     - 56.28
     - 47.23
     - 1.182
   * - inverse y
     - 8.29
     - bank0 to bank7
     - 59.28
     - 56.61
     - 56.25
     - 53.62
     - 1.047
   * - inverse x
     - 8.27
     - bank0 to bank7
     - 59.16
     - 58.17
     - 56.10
     - 55.12
     - 1.017
   * - grid unload
     - 4.09
     - bank0 to bank7
     - 34.92
     - 34.35
     - 31.66
     - 31.11
     - 1.017

.. list-table:: Power by pass, power-grid revision at 1200 MHz (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus / workload, sign-off
   * - grid load
     - 3.42
     - bank0 to bank7
     - 37.85
     - 36.73
     - 32.70
     - 31.58
     - 1.030
   * - x
     - 6.90
     - bank0 to bank7
     - 66.59
     - 65.15
     - 61.38
     - 59.98
     - 1.022
   * - y
     - 6.91
     - bank0 to bank7
     - 68.77
     - 67.75
     - 63.55
     - 62.53
     - 1.015
   * - z
     - 6.91
     - bank0 to bank7
     - 68.84
     - 68.03
     - 63.63
     - 62.81
     - 1.012
   * - fused
     - 13.68
     - all ten
     - 41.15
     - 37.70
     - 46.35
     - 42.90
     - 1.092
   * - inverse z
     - 6.91
     - bank0 to bank7
     - 68.75
     - 57.34
     - 63.54
     - 52.23
     - 1.199
   * - inverse y
     - 6.91
     - bank0 to bank7
     - 68.79
     - 65.45
     - 63.57
     - 60.30
     - 1.051
   * - inverse x
     - 6.96
     - bank0 to bank7
     - 68.44
     - 67.25
     - 63.27
     - 62.08
     - 1.018
   * - grid unload
     - 3.42
     - bank0 to bank7
     - 38.58
     - 37.91
     - 33.11
     - 32.45
     - 1.018

The virus draws at least the workload in every pass of both grades, by both
counts. The z pass is the virus's highest, 0.01 mW above the inverse z pass at
1000 MHz and 0.05 mW above the inverse y pass at 1200 MHz by both counts, so
sign-off's power and IR checks keep the z window on this revision. The new
straps raise the z pass by 0.01 mW over release 1.3 at 1000 MHz (59.32
against 59.31 mW), through the capacitance they add to the wires below them.

Release 1.6
-----------

Every pass of both runs, and the whole convolution, was measured on the
command revision of both grades, on the final layouts that the recorded and
release runs signed off (md5 d92c30d4... at 1000 MHz and 5db4dbde... at
1200 MHz), in the development build, whose layout inputs are those of commit
8ee29c9, each window in its own
sign-off run at ``-j 2``:

.. code-block:: text

   python3 scripts/power_passes.py --config signoff/cmd_handshake.toml --grade 1000 --jobs 2 --cores 2
   python3 scripts/power_passes.py --config signoff/cmd_handshake.toml --grade 1200 --jobs 2 --cores 2

.. list-table:: Power by pass, command revision at 1000 MHz (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus / workload, sign-off
   * - grid load
     - 4.09
     - bank0 to bank7
     - 34.20
     - 33.30
     - 31.22
     - 30.32
     - 1.027
   * - x
     - 8.28
     - bank0 to bank7
     - 57.55
     - 56.39
     - 54.52
     - 53.39
     - 1.021
   * - y
     - 8.29
     - bank0 to bank7
     - 59.28
     - 58.45
     - 56.24
     - 55.42
     - 1.014
   * - z
     - 8.29
     - bank0 to bank7
     - 59.33
     - 58.66
     - 56.30
     - 55.63
     - 1.011
   * - fused
     - 16.42
     - all ten
     - 36.71
     - 33.92
     - 43.29
     - 40.50
     - 1.082
   * - inverse z
     - 8.29
     - bank0 to bank7
     - 59.32
     - 50.19
     - 56.28
     - 47.24
     - 1.182
   * - inverse y
     - 8.29
     - bank0 to bank7
     - 59.29
     - 56.61
     - 56.26
     - 53.63
     - 1.047
   * - inverse x
     - 8.27
     - bank0 to bank7
     - 59.16
     - 58.18
     - 56.11
     - 55.13
     - 1.017
   * - grid unload
     - 4.09
     - bank0 to bank7
     - 34.92
     - 34.36
     - 31.67
     - 31.12
     - 1.016

.. list-table:: Power by pass, command revision at 1200 MHz (mW)
   :header-rows: 1

   * - pass
     - length (us)
     - SRAMs accessed
     - virus, sign-off (1.52 mW added)
     - workload, sign-off
     - virus, specification
     - workload, specification
     - virus / workload, sign-off
   * - grid load
     - 3.42
     - bank0 to bank7
     - 37.86
     - 36.74
     - 32.71
     - 31.59
     - 1.030
   * - x
     - 6.90
     - bank0 to bank7
     - 66.59
     - 65.16
     - 61.39
     - 59.98
     - 1.022
   * - y
     - 6.91
     - bank0 to bank7
     - 68.78
     - 67.76
     - 63.56
     - 62.54
     - 1.015
   * - z
     - 6.91
     - bank0 to bank7
     - 68.85
     - 68.03
     - 63.64
     - 62.82
     - 1.012
   * - fused
     - 13.68
     - all ten
     - 41.16
     - 37.71
     - 46.36
     - 42.91
     - 1.091
   * - inverse z
     - 6.91
     - bank0 to bank7
     - 68.75
     - 57.35
     - 63.55
     - 52.23
     - 1.199
   * - inverse y
     - 6.91
     - bank0 to bank7
     - 68.80
     - 65.46
     - 63.58
     - 60.30
     - 1.051
   * - inverse x
     - 6.96
     - bank0 to bank7
     - 68.45
     - 67.26
     - 63.28
     - 62.09
     - 1.018
   * - grid unload
     - 3.42
     - bank0 to bank7
     - 38.59
     - 37.91
     - 33.12
     - 32.46
     - 1.018

The virus draws at least the workload in every pass of both grades, by both
counts. Over the whole convolution it draws 51.64 mW against 49.16 mW at
1000 MHz and 59.36 against 56.29 mW at 1200 MHz by sign-off's count. The z
pass is again the virus's highest, 0.01 mW above the inverse z pass at
1000 MHz and 0.05 mW above the inverse y pass at 1200 MHz, so sign-off's
power and IR checks keep the z window. The ECO's cells in the AHB-Lite slave
idle in the passes and move the z pass by 0.01 mW.

Not checked
-----------

* Activity comes from a simulation without cell delays, so glitch power is
  left out of every figure.
* The inner pass boundaries are placed from the specified pass lengths and
  lie within a few cycles of the sequencer's own (verification notes, Pass
  boundaries). This moves no figure by more than 0.1%.
