Power virus and static IR drop
==============================

This is the block's IR report for hand-off. Sign-off's power and IR checks
run the power virus (``+test=virus``) on the final netlist with its extracted
parasitics, at the typical corner and the signed-off period, in the window of
the virus's highest-power pass, the z pass (``runs/power_passes.rst``). The
figures below come from the recorded whole run of release 1.1 on the layout
that commit f39e94a builds (``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone), which the release run then judged again.

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: activity is counted from 85804.1 to 94095 ns of the run's 139527
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 85 points of power.sources

Each bump on the 50 um grid feeds its own net's M9 strap at five points along
the pad, as ``[power] sources`` in ``signoff/spinet_fft.toml`` lists them.
The drop is the block's alone. The chip's drop up to the bumps adds to it.

Power
-----

.. list-table:: Virus power in the z pass (8.29 us), typical corner
   :header-rows: 1

   * - group
     - power
   * - standard cells, clock tree included
     - 31.85 mW
   * - of which the clock tree
     - 5.40 mW
   * - of which sequential and combinational
     - 18.18 mW and 8.27 mW
   * - SRAMs, Liberty
     - 12.23 mW
   * - SRAMs, the limits' 1.52 mW for each of ten
     - 15.2 mW
   * - total
     - 59.28 mW
   * - total with the SRAMs counted as the specification counts them
     - 56.25 mW

A busy bank counts 3.00 to 3.03 mW in this pass, its Liberty's 1.48 to
1.51 mW plus 1.52 mW, as the specification's 3 mW. The two influence SRAMs
are idle in the z pass and count 1.65 mW each against the specification's
0.2 mW, because one figure serves every instance, so the total is 3.0 mW
above the specification's count.

Drop
----

.. list-table::
   :header-rows: 1

   * - run and window
     - power
     - worst drop, VDD
     - worst rise, VSS
   * - virus, z pass (sign-off)
     - 59.28 mW
     - 9.95 mV (1.42%)
     - 9.14 mV (1.31%)
   * - virus, whole convolution (load to unload)
     - 51.59 mW
     - 7.11 mV (1.02%)
     - 6.44 mV (0.92%)
   * - workload, z pass
     - 58.62 mW
     - 9.49 mV (1.36%)
     - 9.00 mV (1.29%)

The two further rows come from sign-off's power and IR checks alone on a copy
of the same layout, in configurations that ``scripts/workload_config.py``
writes (``build/signoff/ir11``).

The limit is 2.4% of the 0.7 V supply (16.8 mV), which is 3% at 1.25 times
the virus's power. The block takes 59% of that on VDD and 54% on VSS, and
leaves 6.9 mV (0.98%) and 7.7 mV (1.09%) to the chip's own drop up to the
bumps. The worst pins on both rails are lane delay-line registers in the
3 um south pin strip, lane 1 at (273.0, 2.4) um on VDD and lane 0 at
(38.7, 2.7) um on VSS. The strip holds the grid ports' registers and is fed
along one set of M5 straps, and the lanes are the densest current in the
block, between bumps of the same net 100 um apart.

.. image:: virus_ir_VDD.png
   :width: 700

.. image:: virus_ir_VSS.png
   :width: 700

The maps show the worst pin in each 2 um bin (``make ir-map``,
``scripts/ir_map.py``). Units and groups come from ``scripts/units.py``.

.. list-table:: Drop by group in the z pass, worst and 99th percentile of the supply pins (mV)
   :header-rows: 1

   * - group
     - VDD worst
     - VDD 99%
     - VSS worst
     - VSS 99%
   * - lane 0 rotator multipliers
     - 7.02
     - 6.25
     - 8.84
     - 8.46
   * - lane 1 rotator multipliers
     - 8.53
     - 8.09
     - 5.09
     - 4.79
   * - lane 0 split-scale-merge multipliers
     - 5.74
     - 5.09
     - 4.20
     - 3.82
   * - lane 1 split-scale-merge multipliers
     - 5.38
     - 4.70
     - 4.50
     - 4.07
   * - last clock stages (588 cells)
     - 8.72
     - 8.49
     - 8.89
     - 8.47
   * - SRAM supply points (one for each SRAM)
     - 1.88 to 2.85
     - -
     - 1.90 to 2.71
     - -
   * - surrounding logic
     - 9.95
     - 8.41
     - 9.14
     - 8.11

The last clock stages are below the surrounding logic at the worst pin on
both rails and above it at the 99th percentile (``runs/ir_hotspots.rst``).

Not checked
-----------

* The drop is static. Dynamic drop at the clock edge was not analysed.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* The SRAMs' power is their typical Liberty view plus the limits' 1.52 mW,
  which overstates an idle influence SRAM by 1.45 mW
  (``runs/power_passes.rst``). Each SRAM's current enters at one point.
