Worst paths of the release 1.1 layout
=====================================

.. |run| replace:: ``build/signoff/spinet_fft``

This record takes apart the worst timing paths of the release 1.1 layout, the
one that commit f39e94a builds, and describes the ``clk_core`` tree as it was
built. The run is |run|, the recorded whole run of
``make signoff SIGNOFF_FLAGS=--record`` on that layout. We timed the run's
final netlist and extracted parasitics again and split each path into its
clock, cell, wire, SRAM and check parts, so that each part of the design shows
where a further 100 ps would come from. Sign-off was not run again for this
record, and its figures below are read from the run's own reports.

The record comes from one command, which took 445 s with two timing sessions
at a time on one thread each::

    python3 scripts/worst_paths.py build/signoff/spinet_fft --out build/worst_paths11

It writes ``worst_paths.txt`` and ``worst_paths_tables.rst`` to the out
folder and keeps the timer's reports of each session in a folder per mode and
corner. The tables under "Paths" and the first three paragraphs under "Clock
tree" are the second file as written. The delays of single cells and wires
quoted in the later sections come from the timer's reports in
``build/worst_paths11/func_SS`` and ``build/worst_paths11/func_FF``. For
another layout we run the command on that run's folder, put its new file in
their place, change the run named at the top and go over the hand-written
paragraphs again.

How the paths were timed
------------------------

* OpenSTA runs one session for each corner and mode, SS and FF in func and
  in shift. Each reads ``layout/final.v``, the run's SPEF for the corner, the
  Liberty files that sign-off's own timing script loaded at that corner (the
  run's copies of the SEQ libraries among them) and
  ``constraints/spinet_fft.func.sdc`` or ``spinet_fft.shift.sdc``.
* The clocks are propagated and the analysis is on-chip variation with the
  SDC's derates (5% on cells and wires, 10% on the SRAM) and uncertainties.
  Recovery, removal and clock gating checks are on, as in sign-off.
* The script reads the timer's full reports with the clock paths expanded and
  the input pins shown. It stops on any line that it cannot place, checks
  that the parts of each path add up to its arrival and required times, and
  checks that the worst slack it read is the timer's own.
* A path belongs to the unit of its capturing register, except that a
  path from an SRAM is a read of that SRAM and a path from or to a pin
  belongs to the pin's family. The worst path of each group is the worst of
  two sets, the worst path between each pair of start and end units among
  the endpoints' own worst paths, crossings apart, and each SRAM's worst
  read. A group whose worst path ends where another group's path is worse
  therefore shows its next path.

In the tables all times are in ps. The latencies are the clock arrivals at
the launching and capturing clock pins. At SS a setup check takes the late
arrival at the launch and the early one at the capture, so their difference
holds the 5% derate on both branches, and CRPR gives back the part of it on
the shared branch. The cell delay counts the launching register's clock to
output and, on a path from a pin, the driving cell that the SDC sets. The
wire delay is only the RC delay from a driver to its load pin, since a
wire's capacitance shows in the delay of the cell that drives it. The SRAM
access is the ``fakeram7_2048x39`` clock to read data arc with its 10%
derate, and the Vt mix counts the cells of the data path with the launching
register.

Agreement with sign-off
-----------------------

Our worst slacks match sign-off's reports of the same run to the 0.1 ps
steps in which those reports print.

.. list-table::
   :header-rows: 1

   * - figure
     - this record
     - sign-off
   * - setup WNS, SS, func
     - +29.90 ps
     - +29.9 ps
   * - setup WNS, SS, shift
     - +628.04 ps
     - +628.0 ps
   * - hold WNS, FF, func
     - +8.95 ps
     - +9.0 ps
   * - hold WNS, FF, shift
     - +8.95 ps
     - +9.0 ps

The constraints as the timer holds them, written out in sign-off's units,
are sign-off's ``effective.sdc`` line for line except for the reference pin
in the 584 lines that budget the grid and core scan pins against
``clk_core``. Those budgets count from the register nearest the mean
``clk_core`` arrival, which sign-off's ``sdc.tcl`` computes as the
constraints are read. Our session
reads the Verilog netlist where sign-off's reads the layout database, so our
mean takes in the SRAM clock pins and another register comes out nearest.

.. list-table::
   :header-rows: 1

   * - corner
     - reference register, this record
     - reference register, sign-off
     - late arrival
     - early arrival
   * - SS
     - ``u_xbar/sram_wdata[161]$_DFF_P_``
     - ``g_lane[1].u_lane/high_re[6]$_DFF_P_``
     - 439.3 against 440.8 ps
     - 380.5 against 379.2 ps
   * - FF
     - ``u_pack/held_data[91]$_DFF_P_``
     - ``g_lane[1].u_lane/pad[2][37]$_DFF_P_``
     - 280.0 against 280.9 ps
     - 242.3 against 241.4 ps

The paths from and to those pins therefore move by up to 1.5 ps at SS and
0.9 ps at FF against sign-off's. The ``clk_fabric`` budgets use the same
register as sign-off's. The 89 drivers without parasitics are full-adder
carry outputs that drive nothing and the unused ``ahb_htrans[0]`` input, and
none of them lies on a reported path.

Paths
-----

Five worst setup endpoints, SS, func
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - setup
     - Vt mix
   * - ``g_lane[1].u_ssm/split_acc[27]$_DFF_P_``
     - ``g_lane[1].u_ssm/x2_held[18]$_DFF_P_``
     - split-scale-merge
     - +29.9
     - 443.3 / 381.6
     - 55.2
     - 898.8
     - 2.9
     - -
     - 31.8
     - 12 SLVT, 14 LVT, 1 RVT
   * - ``g_lane[1].u_lane/low_im[12]$_DFF_P_``
     - ``g_lane[1].u_lane/rotated_im[21]$_DFF_P_``
     - lane rotator
     - +32.3
     - 435.8 / 379.9
     - 53.4
     - 901.7
     - 2.6
     - -
     - 30.9
     - 10 SLVT, 17 LVT, 1 RVT
   * - ``g_lane[0].u_ssm/split_w[8]$_DFF_P_``
     - ``g_lane[0].u_ssm/split_middle[24]$_DFF_P_``
     - split-scale-merge
     - +32.4
     - 446.6 / 381.6
     - 56.5
     - 895.2
     - 3.7
     - -
     - 30.3
     - 8 SLVT, 14 LVT
   * - ``g_lane[1].u_ssm/split_acc[27]$_DFF_P_``
     - ``g_lane[1].u_ssm/x2_held[19]$_DFF_P_``
     - split-scale-merge
     - +32.8
     - 443.3 / 381.6
     - 55.2
     - 896.2
     - 3.0
     - -
     - 31.5
     - 13 SLVT, 13 LVT, 1 RVT
   * - ``g_lane[1].u_lane/stage_out[0][19]$_DFF_P_``
     - ``g_lane[1].u_lane/rotate0_out[18]$_DFF_P_``
     - lane rotator
     - +33.1
     - 434.6 / 380.2
     - 43.5
     - 891.1
     - 1.6
     - -
     - 33.2
     - 18 RVT

Worst setup endpoint, SS, shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - setup
     - Vt mix
   * - ``u_cdc/ack_rdata_q[13]$_DFFE_PP_``
     - ``u_ahb/hrdata_q[13]$_DFFE_PP_``
     - AHB-Lite port
     - +628.0
     - not counted
     - -
     - 344.6
     - 2.5
     - -
     - 24.9
     - 5 RVT

Five worst hold endpoints, FF, func
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - hold
     - Vt mix
   * - ``u_xbar/sram_wdata[137]$_DFF_P_``
     - ``u_xbar/sram_wdata[121]$_DFF_P_``
     - crossbar
     - +9.0
     - 236.4 / 279.3
     - 33.5
     - 32.8
     - 0.2
     - -
     - 6.6
     - 1 LVT
   * - ``u_xbar/sram_wdata[136]$_DFF_P_``
     - ``u_xbar/sram_wdata[118]$_DFF_P_``
     - crossbar
     - +9.5
     - 236.4 / 279.4
     - 33.5
     - 33.4
     - 0.2
     - -
     - 6.6
     - 1 LVT
   * - ``g_lane[0].u_ssm/e_im[0]$_DFFE_PP_``
     - ``g_lane[0].u_ssm/e_im[6]$_DFFE_PP_``
     - split-scale-merge
     - +10.1
     - 243.7 / 283.1
     - 35.5
     - 29.8
     - 0.1
     - -
     - 7.8
     - 1 LVT
   * - ``ahb_hwdata[22]``
     - ``u_cdc/hold_wdata_q[22]$_DFFE_PP_``
     - AHB-Lite pins
     - +10.5
     - 64.6 / 75.8
     - 0.0
     - 31.6
     - 0.8
     - -
     - 2.7
     - 2 RVT
   * - ``ahb_hwdata[15]``
     - ``u_cdc/hold_wdata_q[15]$_DFFE_PP_``
     - AHB-Lite pins
     - +10.6
     - 64.6 / 77.2
     - 0.0
     - 32.7
     - 0.2
     - -
     - 1.8
     - 1 SLVT, 2 RVT

Worst hold endpoint, FF, shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - hold
     - Vt mix
   * - ``u_xbar/sram_wdata[137]$_DFF_P_``
     - ``u_xbar/sram_wdata[121]$_DFF_P_``
     - crossbar
     - +9.0
     - 236.4 / 279.3
     - 33.5
     - 32.8
     - 0.2
     - -
     - 6.6
     - 1 LVT

Worst crossing path each way, SS, func
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - setup
     - Vt mix
   * - ``u_cdc/ack_rdata_q[13]$_DFFE_PP_``
     - ``u_ahb/hrdata_q[13]$_DFFE_PP_``
     - AHB-Lite port
     - +628.0
     - not counted
     - -
     - 344.6
     - 2.5
     - -
     - 24.9
     - 5 RVT
   * - ``u_cdc/hold_op_q[1]$_DFFE_PP_``
     - ``u_cdc/capture_op_q[1]$_DFFE_PP_``
     - clock-domain crossing
     - +734.9
     - not counted
     - -
     - 228.6
     - 2.7
     - -
     - 33.7
     - 3 RVT

Worst setup path of each group, SS, func
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - start
     - end
     - group
     - slack
     - launch / capture latency
     - CRPR
     - cell
     - wire
     - SRAM access
     - setup
     - Vt mix
   * - ``g_lane[1].u_ssm/split_acc[27]$_DFF_P_``
     - ``g_lane[1].u_ssm/x2_held[18]$_DFF_P_``
     - split-scale-merge
     - +29.9
     - 443.3 / 381.6
     - 55.2
     - 898.8
     - 2.9
     - -
     - 31.8
     - 12 SLVT, 14 LVT, 1 RVT
   * - ``g_lane[1].u_lane/low_im[12]$_DFF_P_``
     - ``g_lane[1].u_lane/rotated_im[21]$_DFF_P_``
     - lane rotator
     - +32.3
     - 435.8 / 379.9
     - 53.4
     - 901.7
     - 2.6
     - -
     - 30.9
     - 10 SLVT, 17 LVT, 1 RVT
   * - ``u_mbist/element_q[0]$_DFFE_PP_``
     - ``u_mbist/last_q$_DFFE_PP_``
     - BIST
     - +77.4
     - 445.6 / 385.2
     - 55.3
     - 852.8
     - 1.9
     - -
     - 32.9
     - 3 SLVT, 3 LVT, 11 RVT
   * - ``u_addr/item_y[0]$_DFFE_PP_``
     - ``u_addr/infl_word[10]$_DFF_P_``
     - address
     - +102.5
     - 437.0 / 375.0
     - 31.6
     - 798.5
     - 5.7
     - -
     - 33.0
     - 1 SLVT, 15 LVT, 3 RVT
   * - ``u_xbar/port_data[21]$_DFFE_PP_``
     - ``u_unpack/gout_data[12]$_DFFE_PP_``
     - grid unpack
     - +131.2
     - 443.8 / 387.4
     - 31.6
     - 769.1
     - 8.5
     - -
     - 36.5
     - 6 SLVT, 11 RVT
   * - ``u_pack/write_valid$_DFF_P_``
     - ``u_xbar/sram_wdata[227]$_DFF_P_``
     - crossbar
     - +157.5
     - 441.8 / 378.5
     - 31.6
     - 728.1
     - 24.8
     - -
     - 28.0
     - 3 SLVT, 6 LVT, 5 RVT
   * - ``gout_ready``
     - ``u_unpack/gout_data[101]$_DFFE_PP_``
     - grid pins
     - +163.3
     - 439.3 / 384.8
     - 0.0
     - 280.4
     - 36.6
     - -
     - 35.1
     - 7 SLVT, 3 RVT
   * - ``u_seq/state[1]$_DFFE_PP_``
     - ``u_seq/shift_inv[9]$_DFFE_PP_``
     - sequencer
     - +222.7
     - 428.9 / 380.9
     - 44.5
     - 687.7
     - 34.3
     - -
     - 21.8
     - 2 SLVT, 1 LVT, 9 RVT
   * - ``scan_in[1]``
     - ``g_lane[0].u_lane/product_low[0][18]$_DFF_P_``
     - scan pins
     - +256.1
     - 439.3 / 383.5
     - 0.0
     - 244.8
     - 0.6
     - -
     - 12.7
     - 8 RVT
   * - ``u_cdc/core_rst_q$_DFF_P_``
     - ``bank6/u_clock_gate/u_icg``
     - clock gates
     - +285.3
     - 430.6 / 304.3
     - 15.5
     - 437.1
     - 68.1
     - -
     - 68.7
     - 8 SLVT, 2 LVT, 4 RVT
   * - ``bank7/u_macro``
     - ``u_mbist/fail_q[7]$_DFFE_PP_``
     - bank SRAM read to BIST
     - +383.9
     - 379.2 / 387.3
     - 15.5
     - 260.9
     - 85.4
     - 239.8
     - 23.5
     - 7 RVT
   * - ``bank7/u_macro``
     - ``u_xbar/port_data[6]$_DFFE_PP_``
     - bank SRAM read to crossbar
     - +386.9
     - 379.2 / 382.6
     - 15.5
     - 292.6
     - 46.8
     - 239.8
     - 22.8
     - 5 RVT
   * - ``u_xbar/sram_ce[2]$_DFF_P_``
     - ``bank2/u_macro``
     - bank SRAM inputs
     - +390.8
     - 441.7 / 328.6
     - 15.5
     - 402.2
     - 29.3
     - -
     - 50.0
     - 1 SLVT, 4 LVT, 4 RVT
   * - ``u_pack/beat[0]$_DFFE_PP_``
     - ``u_pack/beat[11]$_DFFE_PP_``
     - grid pack
     - +392.7
     - 440.0 / 378.7
     - 60.9
     - 553.9
     - 1.9
     - -
     - 21.1
     - 10 RVT
   * - ``infl0/u_macro``
     - ``u_mbist/fail_q[8]$_DFFE_PP_``
     - influence SRAM read to BIST
     - +394.0
     - 380.4 / 384.6
     - 15.5
     - 326.1
     - 9.5
     - 239.8
     - 20.3
     - 6 RVT
   * - ``ahb_hsize[2]``
     - ``u_ahb/hrdata_q[3]$_DFFE_PP_``
     - AHB-Lite pins
     - +432.0
     - 120.4 / 101.3
     - 0.0
     - 666.2
     - 21.1
     - -
     - 36.6
     - 4 SLVT, 11 RVT
   * - ``u_xbar/sram_ce[8]$_DFF_P_``
     - ``infl0/u_macro``
     - influence SRAM inputs
     - +470.3
     - 461.7 / 331.9
     - 15.5
     - 325.9
     - 9.5
     - -
     - 50.0
     - 4 RVT
   * - ``u_cdc/core_state_q[0]$_DFFE_PP_``
     - ``u_cdc/core_state_q[1]$_DFFE_PP_``
     - clock-domain crossing
     - +483.4
     - 440.4 / 382.3
     - 58.0
     - 460.7
     - 5.3
     - -
     - 20.5
     - 8 RVT
   * - ``infl0/u_macro``
     - ``u_xbar/infl_pair[1]$_DFFE_PP_``
     - influence SRAM read to crossbar
     - +634.0
     - 380.4 / 373.5
     - 15.5
     - 82.4
     - 1.2
     - 239.8
     - 21.1
     - 2 RVT
   * - ``rst_fabric_n``
     - ``u_cdc/fabric_rst_stage1_q$_DFF_P_``
     - reset pins
     - +748.3
     - not counted
     - -
     - 207.4
     - 7.6
     - -
     - 36.8
     - 1 LVT, 5 RVT
   * - ``u_core_reset_sync/stage1_q$_DFF_PN0_``
     - ``u_core_reset_sync/stage2_q$_DFF_PN0_``
     - reset synchronizers
     - +833.3
     - 431.5 / 374.9
     - 56.1
     - 111.3
     - 0.1
     - -
     - 24.8
     - 2 RVT
   * - ``u_cdc/fabric_rst_q$_DFF_P_``
     - ``u_ahb/start_pending_q$_DFF_P_``
     - AHB-Lite port
     - +1884.3
     - 120.6 / 100.9
     - 12.4
     - 481.8
     - 14.2
     - -
     - 37.4
     - 7 RVT

Clock tree
----------

At SS the ``clk_core`` tree reaches 12,086 flop clock pins and 10 SRAM clock
pins. The insertion delay at the flops, taken midway between the early and
late arrival so that the derates cancel, is 399.0 ps at the least, 410.0 ps on
average and 441.0 ps at the most. The late arrival alone spans 428.9 to 471.1
ps.

From the ``clk_core`` pin to a flop the clock passes 13 to 14 cells, which are
12 to 14 buffers and at most 1 clock gate. The trunk accounts for 6 of those
buffers, all ``BUFx16f_ASAP7_75t_L`` from ``clk_core_trunk4643`` to
``clk_core_trunk4648``, and ahead of it stands ``clkbuf_0_clk_core``
(``BUFx16f_ASAP7_75t_L``).

The SRAM clock pins see 353.2 to 356.9 ps through 11 cells, 3 of them in the
trunk.

Every flop passes all six trunk stages. The SRAM branch leaves the trunk
after its third stage at ``clk_core_sram_root``, so a read from an SRAM
shares only ``clkbuf_0_clk_core`` and three trunk stages with the register
that captures it. It gets 15.5 ps of CRPR, where the five worst paths inside
the lanes get 43.5 to 56.5 ps.

Why the tree is built this way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk_core`` enters on the west edge at the north corner. The pin order
  puts the clocks with the AHB-Lite and test pins on the west edge, far from
  the middle of the registers.
* The flow inserts the trunk itself, six ``BUFx16f`` (LVT) buffers placed
  every 80 um or less down the west margin and then east along the middle of
  the logic band to its centre, 362 um in all. It locks them, because the
  tree builder otherwise moves the trunk's buffers in among the sinks.
* The register tree grows from the trunk's end with LVT buffers, a skew
  bound of 10 ps and leaf clusters of at most 24 sinks. Release 1.0 used the
  builder's own limit of 64. The smaller clusters lower the current of each
  last clock stage (Implementation flow, section "Clock tree").
* The SRAM clock gates get a separate branch from the trunk stage that puts
  the macros' clock about 40 ps before the registers' mean at the slow
  corner. The flow picks that stage with the placement's estimated wires.
  With the extracted wires of this run the SRAM clock pins arrive 53.1 to
  56.8 ps before the flops' mean of 410.0 ps.

The insertion delay is mostly the trunk and the register tree below it.
``worst_paths.txt`` gives no arrival at the trunk's end, but the timer's
expanded clock paths in ``build/worst_paths11/func_SS/setup.rpt`` do. At the
output of ``clk_core_trunk4648`` the clock arrives at 213.8 ps late and
186.1 ps early, 199.9 ps midway, which is about half of the 410.0 ps mean at
the flops.

.. list-table:: Mean insertion delay at SS, midway between early and late (ps)
   :header-rows: 1

   * - part
     - delay
   * - pin and ``clkbuf_0_clk_core``
     - 25.8
   * - six trunk stages and their wire
     - 174.1
   * - register tree, 6 to 7 cells from the trunk's end to the flops
     - 210.1 on average
   * - total at the flops
     - 410.0 on average

On the late side the six trunk stages take 185.7 ps, of which 152.8 ps is
the buffers, whose delay holds the load of the wire, and 32.8 ps the RC
delay of the 362 um of wire. In the register tree 10,799 of the 12,086 flops
pass one clock gate.

What limits each group
----------------------

Each paragraph reads the group's rows above and its path in the timer's
reports, and names the first thing we would try to gain 100 ps there. None
of these steps has been tried. By the clock's cost we mean the launch
latency less the capture latency less the CRPR. It is the skew between the
two clock pins plus the derate that OCV charges on the branches they do not
share, and it comes on top of the 30 ps uncertainty.

**Split-scale-merge.** The worst path of the block (+29.9 ps) is now in the
split-scale-merge of lane 1, where release 1.0 had it in the rotator of
lane 0. It runs from ``split_acc[27]`` to ``x2_held[18]`` through 27 cells.
The carry passes six full adders (217.4 ps, the first three in series) and
four majority cells (134.9 ps), and three ``XOR2x2`` end the path
(105.4 ps). The data path is SLVT and LVT apart from the launching register,
an RVT ``SDFHx1`` whose clock to output takes 103.8 ps. Wire adds 2.9 ps, and
the clock costs 6.5 ps, since CRPR returns 55.2 ps. Three of the five worst
setup endpoints are in this group, all within +32.8 ps, and the one in
lane 0, into ``split_middle[24]``, has no RVT cell at all. A Vt swap
therefore has little left to give here. We would first give the carries into
``x2_held`` and ``split_middle`` a faster form, such as carry lookahead, or
move part of each cone into the next register stage.

**Lane rotator.** The rotator's worst path (+32.3 ps) runs in lane 1 from
``low_im[12]`` to ``rotated_im[21]`` through 28 cells. Thirteen of them are
full adders (466.0 ps), seven of those in series (278.5 ps). Unlike the worst
rotator path of release 1.0 it is SLVT and LVT apart from the launching
register, an RVT ``SDFHx1`` at 97.9 ps. Wire adds 2.6 ps and the clock costs
2.5 ps. The rotator's next path (+33.1 ps), from ``stage_out[0][19]`` to
``rotate0_out[18]`` in the same lane, is RVT throughout, 18 cells with 891.1
ps, and eleven of them are ``OR2x2`` in a chain at 42.8 to 46.7 ps each. That
path would gain from a Vt swap alone, since the SLVT ``OR2x2`` on unpack's
worst path take 24.4 to 27.2 ps. For the adder path 100 ps needs fewer levels,
and a faster adder for ``rotated_im`` is the first thing to try.

**BIST.** The worst path (+77.4 ps) makes BIST the third group, where in
release 1.0 it stood further down the list. It runs from
``element_q[0]`` to ``last_q`` through eight full adders in series
(422.0 ps). Seven of them are RVT at 49.4 to 56.8 ps each, and the one LVT
adder in the chain takes 43.3 ps. Eleven of the 17 cells are RVT and carry
594.1 ps of the 852.8 ps. Wire adds 1.9 ps and the clock costs 5.1 ps. A Vt
swap of the adder chain and of the launching register (108.4 ps) comes
first, and a comparison that does not ripple through eight adders after it.

**Address.** The worst path (+102.5 ps) runs from ``item_y[0]`` to
``infl_word[10]`` through 19 cells, five of them full adders. Three RVT adders
in series take 225.9 ps, while the two LVT adders on the same path take 34.7
and 39.4 ps. The other cells are LVT but one SLVT cell. The clock costs 30.4
ps here, far more than inside a lane. The two registers part right below the
trunk's end, at the first buffer of the register tree, so CRPR returns only
31.6 ps. A Vt swap of the three RVT adders comes first. Placing the unit's
registers under one branch of the tree would return part of the 30.4 ps.

**Grid unpack and grid pack.** Unpack's worst path (+131.2 ps) now starts in
the crossbar, at ``port_data[21]``, and ends in unpack's ``gout_data[12]``.
Eleven ``OR2x2`` in a chain take 387.8 ps, seven RVT at 38.3 to 47.2 ps each
and four SLVT at 24.4 to 27.2 ps. RVT cells carry 571.0 of the 769.1 ps.
Wire adds 8.5 ps, and the clock costs 24.8 ps because the two registers part
at the first buffer of the register tree (CRPR 31.6 ps). A Vt swap of the
chain is the first step, and an OR tree in place of the chain would give
more. Pack's worst path (+392.7 ps) is the beat counter, ten RVT cells with
553.9 ps, and needs nothing.

**Crossbar.** The worst path (+157.5 ps) runs from pack's ``write_valid`` to
the crossbar's ``sram_wdata[227]``. ``write_valid`` fans out through an
SLVT ``INVx5`` and ``BUFx6f`` (73.6 ps), a few gates follow, and four LVT
``BUFx2`` in series (176.5 ps) carry the result to its loads, each buffer
driving 4 to 10 fF. Five RVT cells take 338.0 ps, among them the ``OR3x1``
ahead of the buffers at 92.3 ps. Wire adds 24.8 ps, and the clock costs
31.7 ps, again because the registers part at the first buffer of the
register tree. The first 100 ps would come from that fan-out, with a tree of
larger buffers in place of the four ``BUFx2`` and a faster ``OR3x1``
driving it.

**Bank and influence SRAM reads.** Each SRAM's worst read has 383.9 to
429.2 ps in hand. Six of them end in crossbar port registers and four, from
bank0, bank7 and both influence SRAMs, in BIST fail registers. The worst,
from bank7 to ``u_mbist/fail_q[7]``, starts with the SRAM's 239.8 ps access
time, which holds the 10% derate. It then crosses 85.0 ps of wire from the
macro's ``rd_out[37]`` pin to the first gate and seven RVT cells
(260.9 ps). The early SRAM clock helps the reads. The macro's clock pin
arrives at 379.2 ps late against 387.3 ps early at the capturing register,
and even with only 15.5 ps of CRPR the clock gives back 23.6 ps. No read is
near a limit. The first 100 ps would come from the wire, with the fail
compare placed nearer bank7's pins, and from a Vt swap of the RVT cells.

**SRAM inputs.** The worst bank input (+390.8 ps) carries the crossbar's
``sram_ce[2]`` to bank2, and the worst influence input (+470.3 ps)
``sram_ce[8]`` to infl0. Into bank2 the signal leaves an RVT register (115.5
ps), passes two inverters and four LVT ``BUFx2``, and then an RVT ``BUFx2``
(80.2 ps) drives 24.8 ps of wire to an RVT ``NOR2x1`` (98.1 ps) at the macro
pin. The early SRAM clock costs these paths what it gives the reads. The
macro's clock pin arrives at 328.6 ps early against the register's 441.7 ps
late, so with 15.5 ps of CRPR the clock costs 97.6 ps, and the SRAM's setup
takes another 50 ps. The last buffer and the ``NOR2x1`` take 178.3 ps between
them, and a larger LVT driver for the long net with an LVT gate at the pin is
the first thing to try.

**Sequencer.** The worst path (+222.7 ps) runs from ``state[1]`` to
``shift_inv[9]``. Nine of its 12 cells are RVT and carry 584.9 ps. The signal
passes an inverter, three ``OR2x2``, an RVT ``BUFx5`` (80.3 ps) and an
``OR3x1``, and then fans out through two SLVT ``INVx4`` and an RVT ``INVx2``
(78.7 ps) to the final ``AO32x1``. Wire adds 34.3 ps. The clock costs 3.5 ps.
A Vt swap of the RVT cells comes first, with larger drivers on the fan-out
after it.

**Clock-domain crossing.** Inside ``u_cdc`` the worst path (+483.4 ps) runs
between the state registers ``core_state_q[0]`` and ``core_state_q[1]``,
eight RVT cells with 460.7 ps. The crossings themselves are bounded at
1000 ps without clock latency and use about 265 ps from ``clk_fabric`` to
``clk_core`` and 372 ps the other way, so they keep at least 628.0 ps. A Vt
swap of the state logic would give the first 100 ps, though nothing here
needs it.

**Clock gates.** The enable of bank6's clock gate (+285.3 ps) comes from
``u_cdc/core_rst_q``. It fans out through SLVT inverters, five ``INVx4``, an
``INVx8`` and an ``INVx1``, then passes two LVT ``BUFx2`` and reaches the gate
through an RVT ``BUFx2``, ``BUFx3``, ``INVx2`` and ``NAND2x1`` (241.2 ps
together). Wire adds 68.1 ps, 26.4 ps of it after the RVT ``BUFx2``. The
gate's clock pin sits on the early SRAM branch, at 304.3 ps early against the
register's 430.6 ps late, and the gating check asks 68.7 ps. The clock costs
110.8 ps here. A copy of ``core_rst_q`` placed by the bank gates would take
most of the wire and the RVT cells off the path, and is the first thing to
try.

**AHB-Lite port and pins.** The fabric budget takes 1250 ps of the 2500 ps
period at the pins. The worst pin path (+432.0 ps) then runs from
``ahb_hsize[2]`` through 15 cells into ``u_ahb/hrdata_q[3]``, 11 of them RVT
with 512.4 ps, with 21.1 ps of wire, a clock cost of 19.1 ps and the 75 ps
uncertainty of ``clk_fabric``. Inside the port the worst path is the
crossing from ``u_cdc/ack_rdata_q[13]`` into ``u_ahb/hrdata_q[13]``
(+628.0 ps), five RVT cells with 344.6 ps against the 1000 ps bound. Within
``clk_fabric`` the worst has 1884.3 ps in hand. A Vt swap of the pin path's
RVT cells would give the first 100 ps at the pins.

**Grid pins.** The worst path (+163.3 ps) takes the SDC's 400 ps budget on
``gout_ready``. The budget counts from the reference register's late
arrival, 439.3 ps, while the capturing register in unpack clocks at
384.8 ps early, so the clock costs 54.5 ps before any logic. The ready
signal then fans out through a ``BUFx3``, an ``OR2x2`` and five ``INVx4``,
all SLVT (150.5 ps), with 36.6 ps of wire, to three RVT cells before
``gout_data[101]`` (121.7 ps). A Vt swap of those three cells is the first
step. A full 100 ps would need a smaller fan-out, such as a registered copy
of the ready signal near the pins, which the grid handshake would have to
allow.

**Scan, reset pins and reset synchronizers.** The scan pins keep 256.1 ps
(``scan_in[1]`` through eight RVT buffers into a lane register), the reset
pins 748.3 ps under the 1000 ps bound and the reset synchronizers 833.3 ps.
They need nothing.

Hold and the shift mode
-----------------------

The five worst hold paths at FF (+9.0 to +10.6 ps) are three scan hops and
two AHB-Lite inputs. In release 1.0 the worst was an AHB-Lite input, and now
it is a scan hop in the crossbar.

* On a hop a register's QN drives the next register's SI with no logic
  between. The worst, from ``u_xbar/sram_wdata[137]`` to
  ``u_xbar/sram_wdata[121]`` (+8.95 ps), has 0.2 ps of wire. Its capture
  clock arrives 42.9 ps after the launch and CRPR returns 33.5 ps of that,
  so the 32.8 ps clock to output of the LVT launching register meets 9.4 ps
  of clock, a 6.6 ps hold time and the 8 ps uncertainty. The two registers
  share the ungated tree down to the buffer above their leaf buffers.
* The second hop is in the same bus, ``sram_wdata[136]`` to
  ``sram_wdata[118]`` (+9.5 ps), and the third is in lane 0's
  split-scale-merge, ``e_im[0]`` to ``e_im[6]`` (+10.1 ps), with a 29.8 ps
  clock to output.
* The inputs ``ahb_hwdata[22]`` and ``ahb_hwdata[15]`` reach
  ``u_cdc/hold_wdata_q`` (+10.5 and +10.6 ps) against their 0 ps minimum
  budget. The input buffers and an ``AO32x1`` take 31.6 and 32.7 ps, and the
  capturing register clocks 11.2 and 12.6 ps after the reference's early
  arrival of 64.6 ps.

The shift mode has the same worst hold path. With its 10 ns clocks the worst
setup path in shift is the ``clk_core`` to ``clk_fabric`` crossing at
+628.0 ps, the same path under the same bound as in func.
