Timing models of release 1.2
============================

The port arcs, clock pins and clock arrivals of the two grades' hand-off
timing models of release 1.2, moved here from the integration notes when the
chip took the views of the ECO revision (release 1.3). The default grade's
models under ``views/`` are those of release 1.1, byte for byte, from the
layout of commit f39e94a. The 1200 MHz grade's models under ``views/1200/``
come from the layout of commit 4f3a949 (run record *Release 1.2 sign-off*).

The arc tables are the output of ``scripts/liberty_arcs.py`` on the three
models of each grade, at 20 ps transitions on clock and data and a 2 fF load.
The default grade's table is that output set beside the specification's
budgets, and the 1200 MHz grade's tables are as the script printed them. The
clock arrival means come from sign-off's clock check with the functional
constraints. The loads and the reset arcs were read from the models.

1000 MHz grade
--------------

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core
     - 410
     - 314
     - 261
   * - clk_fabric
     - 111
     - 85
     - 70

These means come from sign-off's clock check with the functional constraints,
in the recorded whole run on the release 1.1 layout (the layout that commit
f39e94a builds, run recorded in commit b460107). No port register is clocked
more than 9.6 ps from its clock's mean there. The figures derived below use
these means unrounded.

Most inputs load the chip by 0.7 to 0.9 fF at SS. ahb_hsize[0] (1.0 fF),
ahb_hsize[2] and ahb_hwrite (2.0 fF each), gin_valid (2.7 fF), gout_ready
(3.6 fF), clk_core (2.4 fF), clk_fabric (3.3 fF), rst_core_n (2.7 fF),
rst_fabric_n (1.7 fF), test_mode (8.0 fF) and scan_en (8.5 fF) load it more.
Outputs may drive up to 92 fF. Sign-off timed every port driven by
BUFx4_ASAP7_75t_R and loaded with 2 fF.

The arc table below is the script's output on the three models::

    python3 scripts/liberty_arcs.py views/spinet_fft.slow.lib views/spinet_fft.typical.lib views/spinet_fft.fast.lib

A budget is the part of the cycle spent outside the block, counted from the
mean register clock arrival. Scan ports have the grid budget on clk_core and
1 ns on clk_fabric in both modes.

.. list-table:: Port budgets and the model's worst arcs (ps, 20 ps transitions, 2 fF)
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - gin_valid, gin_data
     - clk_core
     - 400
     - SS
     - -87.6
     - 304.9
     -
     -
   * -
     -
     -
     - TT
     - -90.3
     - 234.3
     -
     -
   * -
     -
     -
     - FF
     - -87.6
     - 204.6
     -
     -
   * - gout_ready
     - clk_core
     - 400
     - SS
     - -18.6
     - 299.2
     -
     -
   * -
     -
     -
     - TT
     - -32.5
     - 238.4
     -
     -
   * -
     -
     -
     - FF
     - -34.5
     - 203.8
     -
     -
   * - gin_ready
     - clk_core
     - 400
     - SS
     -
     -
     - 721.9
     - 688.4
   * -
     -
     -
     - TT
     -
     -
     - 520.2
     - 498.2
   * -
     -
     -
     - FF
     -
     -
     - 407.6
     - 390.3
   * - gout_valid, gout_data
     - clk_core
     - 400
     - SS
     -
     -
     - 738.2
     - 529.4
   * -
     -
     -
     - TT
     -
     -
     - 531.1
     - 395.2
   * -
     -
     -
     - FF
     -
     -
     - 413.4
     - 319.2
   * - ahb_* inputs
     - clk_fabric
     - 1,250
     - SS
     - 635.1
     - 57.0
     -
     -
   * -
     -
     -
     - TT
     - 423.8
     - 47.6
     -
     -
   * -
     -
     -
     - FF
     - 310.8
     - 42.0
     -
     -
   * - ahb_* outputs
     - clk_fabric
     - 1,250
     - SS
     -
     -
     - 361.4
     - 237.7
   * -
     -
     -
     - TT
     -
     -
     - 249.8
     - 172.1
   * -
     -
     -
     - FF
     -
     -
     - 187.3
     - 134.4
   * - scan_in[15:0], scan_out[15:0]
     - clk_core
     - 400
     - SS
     - -120.2
     - 269.6
     - 603.5
     - 507.5
   * -
     -
     -
     - TT
     - -122.8
     - 226.0
     - 450.4
     - 385.5
   * -
     -
     -
     - FF
     - -121.9
     - 202.4
     - 364.4
     - 316.3
   * - scan_in[16], scan_out[16]
     - clk_fabric
     - 1,000
     - SS
     - 31.2
     - 34.0
     - 299.6
     - 282.6
   * -
     -
     -
     - TT
     - 12.4
     - 32.8
     - 213.6
     - 201.7
   * -
     -
     -
     - FF
     - 0.4
     - 33.4
     - 164.3
     - 155.4

The arcs count from the block's clock pin, and so include its clock tree. To
compare them with a budget, add the mean register arrival above to a setup
arc and subtract it from a clock-to-output arc. At SS the block then takes at
most 391 ps of a core cycle for an input (gout_ready) and 328 ps for an output
(gout_data), where a 400 ps budget leaves it 600 ps less 30 ps of
uncertainty. On the fabric clock it takes 746 ps for an input (ahb_hsize)
and 251 ps for an output (ahb_hrdata), of the 1,250 ps left. With the
budgets' minimum external delay of 0, every input holds with about 28 ps or
more to spare at FF (ahb_* inputs, 57 ps on the grid ports), which covers the
8 ps of hold uncertainty. At TT and SS every input holds with more.

.. list-table:: Clock pins in the model (ps, 20 ps transition)
   :header-rows: 1

   * - clock
     - corner
     - minimum period
     - clock tree, earliest sink
     - clock tree, latest sink
   * - clk_core
     - SS
     - 975.1
     - 338.1
     - 439.3
   * - clk_core
     - TT
     - 697.1
     - 258.9
     - 341.8
   * - clk_core
     - FF
     - 551.2
     - 212.8
     - 285.9
   * - clk_fabric
     - SS
     - 1,060.0
     - 100.2
     - 107.8
   * - clk_fabric
     - TT
     - 732.0
     - 78.4
     - 85.1
   * - clk_fabric
     - FF
     - 549.7
     - 65.5
     - 71.8

The tree clocks the SRAMs 53 to 57 ps before the registers' mean at SS, on
purpose, to give the bank reads margin, so the earliest clk_core sink lies
well below the mean. The minimum period of clk_core comes from paths inside
the block, of which the split-scale-merge and lane rotator multiplies are the
tightest (run record *Worst paths of the release 1.1 layout*). Every path
through an SRAM rests on the macro's typical-only view with a 10% derate at
every corner.
Those figures are estimates (*spinet-fft specification*, Timing budget).

The reset pins carry a setup arc in the model (-295.9 ps for rst_core_n and
160.8 ps for rst_fabric_n at SS), from the synchronizer's first flop. Both
resets are asynchronous and synchronized inside, so the chip need not time
them against either clock. The block's constraints bound the reset wire
inside the block to 1 ns.

1200 MHz grade
--------------

.. list-table:: Mean clock arrival at the block's registers, 1200 MHz grade, from the clock pin (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core
     - 422
     - 324
     - 270
   * - clk_fabric
     - 106
     - 80
     - 66

These means come from sign-off's clock check in the release whole run of
the grade. No port register is clocked more than 8.7 ps from its clock's mean
there.

The tables below are ``scripts/liberty_arcs.py`` on the grade's three models,
as printed::

    python3 scripts/liberty_arcs.py views/1200/spinet_fft.slow.lib views/1200/spinet_fft.typical.lib views/1200/spinet_fft.fast.lib

.. list-table:: Worst arcs of spinet_fft_slow at 20 ps transitions and 2 fF
   :header-rows: 1

   * - ports
     - clock
     - pins with arcs
     - setup (ps)
     - hold (ps)
     - clock to output, late (ps)
     - clock to output, early (ps)
   * - gin_* inputs
     - clk_core
     - 129 of 129
     - -144.7 (gin_data[33])
     - 308.0 (gin_valid)
     -
     -
   * - gin_* outputs
     - clk_core
     - 1 of 1
     -
     -
     - 612.1 (gin_ready)
     - 585.2 (gin_ready)
   * - gout_* inputs
     - clk_core
     - 1 of 1
     - -102.4 (gout_ready)
     - 330.4 (gout_ready)
     -
     -
   * - gout_* outputs
     - clk_core
     - 129 of 129
     -
     -
     - 662.5 (gout_data[4])
     - 542.6 (gout_data[64])
   * - ahb_* inputs
     - clk_fabric
     - 51 of 52
     - 518.6 (ahb_haddr[3])
     - 47.5 (ahb_hwdata[2])
     -
     -
   * - ahb_* outputs
     - clk_fabric
     - 35 of 35
     -
     -
     - 381.5 (ahb_hrdata[4])
     - 236.6 (ahb_hrdata[31])
   * - scan and test pins
     - clk_core
     - 32 of 36
     - -148.2 (scan_in[14])
     - 294.6 (scan_in[1])
     - 625.0 (scan_out[1])
     - 516.6 (scan_out[14])
   * - scan and test pins
     - clk_fabric
     - 2 of 36
     - 45.7 (scan_in[16])
     - 22.1 (scan_in[16])
     - 423.5 (scan_out[16])
     - 390.4 (scan_out[16])
   * - resets
     - clk_core
     - 1 of 2
     - -355.3 (rst_core_n)
     -
     -
     -
   * - resets
     - clk_fabric
     - 1 of 2
     - 97.2 (rst_fabric_n)
     -
     -
     -

.. list-table:: Clock pins of spinet_fft_slow
   :header-rows: 1

   * - clock
     - minimum period (ps)
     - tree, earliest (ps)
     - tree, latest (ps)
   * - clk_core
     - 806.0
     - 339.9
     - 456.0
   * - clk_fabric
     - 988.0
     - 96.6
     - 104.0

.. list-table:: Worst arcs of spinet_fft_typical at 20 ps transitions and 2 fF
   :header-rows: 1

   * - ports
     - clock
     - pins with arcs
     - setup (ps)
     - hold (ps)
     - clock to output, late (ps)
     - clock to output, early (ps)
   * - gin_* inputs
     - clk_core
     - 129 of 129
     - -136.8 (gin_valid)
     - 247.4 (gin_data[124])
     -
     -
   * - gin_* outputs
     - clk_core
     - 1 of 1
     -
     -
     - 457.2 (gin_ready)
     - 439.1 (gin_ready)
   * - gout_* inputs
     - clk_core
     - 1 of 1
     - -92.0 (gout_ready)
     - 256.4 (gout_ready)
     -
     -
   * - gout_* outputs
     - clk_core
     - 129 of 129
     -
     -
     - 489.1 (gout_data[1])
     - 405.4 (gout_data[64])
   * - ahb_* inputs
     - clk_fabric
     - 51 of 52
     - 347.9 (ahb_haddr[3])
     - 40.5 (ahb_hwdata[25])
     -
     -
   * - ahb_* outputs
     - clk_fabric
     - 35 of 35
     -
     -
     - 260.8 (ahb_hrdata[4])
     - 168.6 (ahb_hrdata[31])
   * - scan and test pins
     - clk_core
     - 32 of 36
     - -140.0 (scan_in[14])
     - 239.6 (scan_in[1])
     - 464.4 (scan_out[1])
     - 392.8 (scan_out[13])
   * - scan and test pins
     - clk_fabric
     - 2 of 36
     - 21.8 (scan_in[16])
     - 24.1 (scan_in[16])
     - 287.6 (scan_out[16])
     - 269.6 (scan_out[16])
   * - resets
     - clk_core
     - 1 of 2
     - -273.8 (rst_core_n)
     -
     -
     -
   * - resets
     - clk_fabric
     - 1 of 2
     - 58.1 (rst_fabric_n)
     -
     -
     -

.. list-table:: Clock pins of spinet_fft_typical
   :header-rows: 1

   * - clock
     - minimum period (ps)
     - tree, earliest (ps)
     - tree, latest (ps)
   * - clk_core
     - 583.2
     - 260.4
     - 353.4
   * - clk_fabric
     - 686.8
     - 75.0
     - 81.4

.. list-table:: Worst arcs of spinet_fft_fast at 20 ps transitions and 2 fF
   :header-rows: 1

   * - ports
     - clock
     - pins with arcs
     - setup (ps)
     - hold (ps)
     - clock to output, late (ps)
     - clock to output, early (ps)
   * - gin_* inputs
     - clk_core
     - 129 of 129
     - -123.3 (gin_valid)
     - 213.4 (gin_data[124])
     -
     -
   * - gin_* outputs
     - clk_core
     - 1 of 1
     -
     -
     - 369.4 (gin_ready)
     - 355.2 (gin_ready)
   * - gout_* inputs
     - clk_core
     - 1 of 1
     - -79.5 (gout_ready)
     - 215.8 (gout_ready)
     -
     -
   * - gout_* outputs
     - clk_core
     - 129 of 129
     -
     -
     - 394.9 (gout_data[1])
     - 327.4 (gout_data[64])
   * - ahb_* inputs
     - clk_fabric
     - 51 of 52
     - 257.5 (ahb_haddr[4])
     - 36.9 (ahb_hwdata[23])
     -
     -
   * - ahb_* outputs
     - clk_fabric
     - 35 of 35
     -
     -
     - 192.0 (ahb_hrdata[4])
     - 129.5 (ahb_hrdata[31])
   * - scan and test pins
     - clk_core
     - 32 of 36
     - -132.7 (scan_in[14])
     - 211.3 (scan_in[1])
     - 372.4 (scan_out[1])
     - 320.7 (scan_out[13])
   * - scan and test pins
     - clk_fabric
     - 2 of 36
     - 7.1 (scan_in[16])
     - 26.7 (scan_in[16])
     - 211.7 (scan_out[16])
     - 199.9 (scan_out[16])
   * - resets
     - clk_core
     - 1 of 2
     - -227.2 (rst_core_n)
     -
     -
     -
   * - resets
     - clk_fabric
     - 1 of 2
     - 39.0 (rst_fabric_n)
     -
     -
     -

.. list-table:: Clock pins of spinet_fft_fast
   :header-rows: 1

   * - clock
     - minimum period (ps)
     - tree, earliest (ps)
     - tree, latest (ps)
   * - clk_core
     - 465.3
     - 214.1
     - 295.4
   * - clk_fabric
     - 518.8
     - 62.4
     - 68.5

With the means above, at SS the block takes at most 320 ps of a core cycle
for an input (gout_ready, -102.4 ps of setup arc) and 240 ps for an output
(gout_data, 662.5 ps late clock to output), where a 400 ps budget leaves it
833 ps less 400 ps and 30 ps of uncertainty, 403 ps. On the fabric clock it
takes 625 ps for an input (ahb_haddr) and 275 ps for an output (ahb_hrdata)
of the 1,250 ps left. At FF every input holds with about 29 ps or more to
spare against the budgets' minimum external delay of 0 (ahb_* inputs; 54 ps
on the grid ports). The model's minimum period of clk_core at SS is 806 ps.
