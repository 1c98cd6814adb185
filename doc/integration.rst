spinet-fft integration notes
============================

``spinet_fft`` is one flat ASAP7 block with ten fakeram7_2048x39 SRAMs. Its
core runs on clk_core, and its AHB-Lite slave at 400 MHz on clk_fabric. The
grid ports face the charge-spreading unit across the south edge, and the
clocks, resets, AHB-Lite and test pins sit on the west edge. These notes give
what the chip needs to place, clock, power and test the block.

Speed grades and views
----------------------

The block comes in two speed grades from one RTL and one flow, the default
grade with clk_core at 1.0 GHz and the 1200 MHz grade with clk_core at
833 ps. A convolution takes the same number of core cycles in both. The
grades differ only in timing and power. The outline, the pins and their
order, the layers, the power grid, the clock and reset scheme, the fabric
clock and the scan chains are the same, and the two grades' LEF abstracts and
pin lists of release 1.2 are byte for byte equal.

The chip takes the views of release 1.6, the command revision. It changes
about 530 cells of the AHB-Lite slave and the command crossing of both
grades (*spinet-fft releases*, Release 1.6) on the power-grid revision of
release 1.4, which added M8 and M9 supply straps over the logic band to the
per-pass saturation revision of release 1.3, which added the read-only
register SAT_PASSES (*spinet-fft interface*, SAT_PASSES). The three ECOs keep
each grade's outline, pins and pin order and the clock tree, and sign-off
holds the revisions to them. The command revision's AHB-Lite input arcs are
up to 6.3 ps (1000 MHz) and 64.9 ps (1200 MHz) longer at SS than release
1.4's, and the per-pass saturation revision changed the AHB-Lite input arcs
too, so the views of different releases must not be mixed.

.. list-table::
   :header-rows: 1

   * - grade
     - views the chip takes (release 1.6)
     - views of release 1.4
     - views of release 1.3
     - views of release 1.2
   * - 1000 MHz
     - ``views/cmd_handshake/``
     - ``views/grid_hotspots/``
     - ``views/sat_passes/``
     - ``views/``
   * - 1200 MHz
     - ``views/cmd_handshake/1200/``
     - ``views/grid_hotspots/1200/``
     - ``views/sat_passes/1200/``
     - ``views/1200/``

Each folder holds the LEF abstract ``spinet_fft.lef``, the timing models
``spinet_fft.slow.lib``, ``spinet_fft.typical.lib`` and
``spinet_fft.fast.lib``, and the pin list ``spinet_fft.pins.txt``. The
per-pass saturation revision's views were committed from its final layouts in
commit 7e98e23, the power-grid revision's in commit 48de566, and the command
revision's in commit 8ee29c9.
Every whole sign-off run rebuilds a revision's views from its final layout
and holds the committed copies equal to the ones just built, as the recorded
runs of both grades on commit a124a07 did for release 1.3, and the recorded
runs (commits 20a7152 and 985ad1f) and release runs (commit bf1a615) of both
grades did for release 1.4, and the recorded runs (commits 550c213 and
f683d01) and release runs (commit 788d376) of both grades for release 1.6. The netlist, SPEF,
SDC and GDS are not committed, and make builds them (see Rebuilding the views
below).

The timing figures below come from the per-pass saturation revision's
recorded whole sign-off runs on commit a124a07, spinet_fft_sat_passes
(1000 MHz) and spinet_fft_1200_sat_passes (1200 MHz), both SIGNOFF PASS.
The power-grid revision's timing models give the worst arc of every port
group within 1.5 ps of them at the slow and fast corners
(``scripts/liberty_arcs.py`` on both revisions' views). The power and drop
figures are the power-grid revision's (Power). The figures of release 1.2 are
kept in the run records *Timing models of release 1.2* and *Power and drop of
release 1.2*.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 339.984 x 244.08 um (82,983.3 um2)
   * - core
     - 335.664 x 239.76 um, from (2.16, 2.16) um of the die
   * - margin between core and die edge
     - 2.16 um on every side, with no cells in it
   * - orientation
     - R0 only
   * - SRAMs
     - ten, upright along the north edge, with a 25 um west margin kept free
       of them

The block must be placed unrotated. Its south edge faces the neighbour's
frozen pin order and its supply straps lie under bump positions that repeat
every 50 um from (25, 25) um of its own die, so a mirrored or rotated block
would meet neither. The chip places the block so that a chip bump sits at
(25, 25) um of the block's die and that bump is a VDD bump (see Power below).

Pins
----

The block has 387 signal pins and no pin on its north or east edge. Every pin
is a 0.024 x 0.084 um rectangle at the die edge, on the track grid of its
layer (0.048 um on M4 and M5). The exact centre of every pin is listed in
the pin list of the views, and the pins are in the LEF abstract. The meaning of each port is given in the
interface document (*spinet-fft interface*, Ports).

South edge
~~~~~~~~~~

The 260 grid pins are on M5, from x = 2.172 um to x = 337.788 um. They take
the free M5 tracks evenly and stay 0.2 um clear of the M5 supply straps, so
their pitch varies between 1.008 and 1.584 um (1.296 um on average). The
order is the neighbour's: the four handshake pins first, then grid-in sample
k beside grid-out sample k for k = 0 to 7, sample 0 westmost and bit 0
westmost within a sample. The pin list of the views shows exactly this
order.

.. list-table:: South edge, west to east (x of the pin centres, um)
   :header-rows: 1

   * - pins
     - first
     - last
   * - gin_valid, gin_ready, gout_valid, gout_ready
     - 2.172
     - 5.820
   * - gin_data[15:0], grid-in sample 0
     - 7.404
     - 26.748
   * - gout_data[15:0], grid-out sample 0
     - 28.332
     - 47.676
   * - gin_data[31:16], grid-in sample 1
     - 48.684
     - 68.028
   * - gout_data[31:16], grid-out sample 1
     - 69.612
     - 88.956
   * - gin_data[47:32], grid-in sample 2
     - 90.540
     - 109.884
   * - gout_data[47:32], grid-out sample 2
     - 110.892
     - 130.764
   * - gin_data[63:48], grid-in sample 3
     - 131.820
     - 151.164
   * - gout_data[63:48], grid-out sample 3
     - 152.748
     - 172.092
   * - gin_data[79:64], grid-in sample 4
     - 173.100
     - 192.972
   * - gout_data[79:64], grid-out sample 4
     - 194.028
     - 213.372
   * - gin_data[95:80], grid-in sample 5
     - 214.956
     - 234.300
   * - gout_data[95:80], grid-out sample 5
     - 235.308
     - 255.180
   * - gin_data[111:96], grid-in sample 6
     - 256.236
     - 275.580
   * - gout_data[111:96], grid-out sample 6
     - 277.164
     - 296.508
   * - gin_data[127:112], grid-in sample 7
     - 297.516
     - 317.388
   * - gout_data[127:112], grid-out sample 7
     - 318.444
     - 337.788

West edge
~~~~~~~~~

The 127 other pins are on M4, from y = 239.724 um at the north corner down to
y = 5.196 um, 1.824 to 1.872 um apart. Within a bus bit 0 is northmost.

.. list-table:: West edge, north to south (y of the pin centres, um)
   :header-rows: 1

   * - pins
     - first
     - last
   * - clk_core, rst_core_n, clk_fabric, rst_fabric_n
     - 239.724
     - 234.156
   * - ahb_haddr[0] to [11]
     - 232.284
     - 211.788
   * - ahb_hrdata[0] to [31]
     - 209.964
     - 152.220
   * - ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hsel
     - 150.396
     - 144.780
   * - ahb_hsize[0] to [2], ahb_htrans[0] to [1]
     - 142.956
     - 135.468
   * - ahb_hwdata[0] to [31]
     - 133.644
     - 75.948
   * - ahb_hwrite, ahb_irq
     - 74.076
     - 72.204
   * - scan_en, test_mode
     - 70.332
     - 68.460
   * - scan_in[0] to [16]
     - 66.636
     - 36.828
   * - scan_out[0] to [16]
     - 34.956
     - 5.196

HBURST, HPROT and HMASTLOCK have no pins and are tied off by the chip.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

Signals inside the block route on M2 to M7, with M1 used only to reach cell
pins, and clocks on M4 to M7. Sign-off found no signal wire above M7. M8 and
M9 hold nothing but the block's supply mesh.

The LEF abstract obstructs M1 to M9 over the whole die, so the chip routes
nothing across the block and reaches every pin from outside its west and
south edges. The block needs no halo beyond what the chip's router takes to reach the
pins.

Clocks and resets
-----------------

clk_core (1.0 GHz, or 833 ps in the 1200 MHz grade) and clk_fabric (400 MHz)
are asynchronous to each other. The clk_fabric period must be longer than
one and a half and shorter than eight clk_core periods, and within these
bounds the clocks need no phase relation. The upper bound lets the fabric see
every core reset, and the lower one lets the first command after a fabric
reset that cut another off be served as a new command (*spinet-fft
interface*, Ports).
Status crosses by two-flop synchronizers and commands by a four-phase
handshake, and every crossing path inside the block is bounded to 1 ns, which
is 1.2 core periods at 833 ps. The bound suffices in both grades. A command's
data and the read data that answers it are held until the receiving side has
seen the request or the acknowledge through two synchronizer flops, and a
status level enters a two-flop synchronizer (*spinet-fft specification*,
Crossings). The clock pins sit together at the north end of the west edge,
where the clock tree's trunk starts.

The block's clock tree delays each clock by up to a few hundred picoseconds
between its pin and its registers. The port budgets count from the mean
arrival at the block's registers. The chip must therefore clock the
neighbour's grid registers and the AHB-Lite master's registers at that time,
which means reaching the block's clock pins earlier by the insertion delay in
the table below. The timing model carries it as its clock-tree paths.

.. list-table:: Mean clock arrival at the block's registers from the clock pin, release 1.3 (ps)
   :header-rows: 1

   * - grade
     - clock
     - SS
     - TT
     - FF
     - port registers from the mean, at most
   * - 1000 MHz
     - clk_core
     - 410.4
     - 314.5
     - 261.4
     - 9.6
   * - 1000 MHz
     - clk_fabric
     - 111.8
     - 85.4
     - 70.8
     - 3.4
   * - 1200 MHz
     - clk_core
     - 422.2
     - 324.1
     - 269.6
     - 8.8
   * - 1200 MHz
     - clk_fabric
     - 107.5
     - 81.2
     - 66.8
     - 2.8

These means come from sign-off's clock check with the functional constraints
in each grade's whole sign-off run of the ECO revision.

In scan shift both clock ports carry the shift clock, at 10 ns (100 MHz) as
the shift constraints time it. Chains 0 to 15 shift on clk_core and chain 16
on clk_fabric.

Resets
~~~~~~

rst_core_n and rst_fabric_n are active low and asynchronous at the pins. Each
enters a two-flop synchronizer in its domain, and every other flop is reset
synchronously, so a reset takes effect only while its clock runs. At power-up
the chip must hold both resets low with both clocks running. The project's four-state
power-up check held them for 60 ns (fabric) and 67 ns (core), and every
control output was known after the release. Until the clocks have run in
reset the outputs hold no defined value. No path runs from a reset pin to an
output.

The block needs no minimum reset width from its logic, because each
synchronizer clears asynchronously and the core holds itself in reset for at
least eight core cycles however short the pulse, which the fabric sees while
the clk_fabric period is within its limit. The pulse must still clear
the synchronizer flops (DFFASRHQNx1, 35 to 50 ps of clear pulse at SS for
transitions of 5 to 40 ps in the kit's Liberty), which the timing model does
not check. The chip should hold a reset low for at least one cycle of its
own clock.

A reset reaches its domain's logic two or three rising edges after the pin
falls and leaves it on the fourth rising edge after the pin rises. The core's
reset ends twelve core edges after rst_core_n rises.

.. list-table:: One domain reset alone, as seen at the ports
   :header-rows: 1

   * - reset
     - grid ports
     - AHB-Lite port
   * - rst_core_n
     - The convolution is abandoned. gin_ready and gout_valid are low from the
       first core edge at which the reset is seen until the engine is
       started again, and a beat that moves at that edge is lost.
     - Until CORE_IN_RESET clears, an INFL_DATA access gets ERROR with no
       wait state and a START or BIST_START after one, and a command in its
       wait states gets ERROR.
       RESTART_REQUIRED is set, TABLE_LOADED is cleared, and BUSY falls
       without CONV_DONE. A running BIST is abandoned, while the outcome of
       a completed one stays readable (see Test below).
   * - rst_fabric_n
     - Unaffected. A running convolution finishes.
     - Every transfer gets ERROR until the fourth rising clk_fabric edge after
       the release (or one edge later). The registers, ahb_irq and
       TABLE_LOADED clear, and BUSY stays 1 until a running convolution ends.
       SATURATED and SAT_PASSES are core levels and do not clear.

The neighbour is not reset with the core, and the grid ports carry no beat
marker. After a core reset the next START gets ERROR until software has had
the neighbour restart both streams at beat 0, confirmed this by writing
CTRL.STREAM_RESTART and loaded the influence table again. The chip must
therefore give software a way to restart the neighbour's two streams. The
interface document gives every case (*spinet-fft interface*, Resets, and
Registers, STATUS and Commands).


Timing model
------------

The hand-off timing views are Liberty models of the block, one for each
corner. ``flow/views.tcl`` writes each in a session of its own, from the
final layout with its own extracted parasitics and the functional
constraints, without their port driver, which the chip sets itself. Sign-off
holds each committed model equal to the one just built from the final layout,
within 1% or 0.5 ps on any figure.

.. list-table::
   :header-rows: 1

   * - corner
     - model
     - conditions
   * - SS
     - ``spinet_fft.slow.lib``
     - 0.63 V, 100 C
   * - TT
     - ``spinet_fft.typical.lib``
     - 0.70 V, 25 C
   * - FF
     - ``spinet_fft.fast.lib``
     - 0.77 V, 0 C

The models are of the functional mode, with scan_en and test_mode at 0, so
those two pins have no arc. Every clock-to-output arc is written twice, and
the group with an ``sdf_cond`` holds the early times, as the file's header
says. A timer that does not follow this convention must be told which group
is which. ahb_htrans[0] has no arc, because the slave reads only bit 1 of the
transfer type. The models give each input's load and each output's largest
load. Sign-off timed every port driven by BUFx4_ASAP7_75t_R and loaded with
2 fF.

A budget is the part of the cycle spent outside the block, counted from the
mean register clock arrival. After 30 ps of uncertainty, a 400 ps budget
leaves the block 570 ps of a core cycle at 1.0 GHz and 403 ps at 833 ps.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block (ps)
   * - gin_valid, gin_data, gout_ready
     - clk_core
     - 400 in
   * - gin_ready, gout_valid, gout_data
     - clk_core
     - 400 out
   * - ahb_* inputs and outputs
     - clk_fabric
     - 1,250 in and out
   * - scan_in[15:0], scan_out[15:0]
     - clk_core
     - 400 in and out, in both modes
   * - scan_in[16], scan_out[16]
     - clk_fabric
     - 1,000 in and out, in both modes

The arcs count from the block's clock pin, and so include its clock tree. To
compare them with a budget, add the mean register arrival above to a setup
arc and subtract it from a clock-to-output arc. ``scripts/liberty_arcs.py``
prints the worst arcs of each port group, at 20 ps transitions on clock and
data and a 2 fF load unless told otherwise (``--transition``, ``--load``),
for example::

    python3 scripts/liberty_arcs.py views/sat_passes/spinet_fft.slow.lib views/sat_passes/spinet_fft.typical.lib views/sat_passes/spinet_fft.fast.lib

It exits 1 if a port group has no arc or a port falls in no group, and 2 if
it cannot read a file.

.. list-table:: What the block takes of each budget, release 1.3 (ps, SS unless noted)
   :header-rows: 1

   * - figure
     - 1000 MHz
     - 1200 MHz
   * - grid input, worst pin
     - 391.8 (gout_ready)
     - 319.8 (gout_ready)
   * - grid output, worst pin
     - 327.8 (gout_data[122])
     - 240.4 (gout_data[4])
   * - AHB-Lite input, worst pin
     - 952.6 (ahb_hsize[1])
     - 888.8 (ahb_haddr[9])
   * - AHB-Lite output, worst pin
     - 252.5 (ahb_hrdata[9])
     - 264.2 (ahb_hrdata[5])
   * - input hold to spare at FF with 0 external delay, worst pin
     - 28.7 (ahb_hwdata[15])
     - 29.7 (ahb_hwdata[23])
   * - minimum period of clk_core in the model
     - 975.1
     - 806.0

These figures come from ``scripts/liberty_arcs.py`` on the committed views
of the ECO revision and the SS means above. The grid ports' figures and the
minimum period equal release 1.2's. An AHB-Lite input now takes 953 ps
(1000 MHz) and 889 ps (1200 MHz) of the 1,250 ps left on the fabric clock,
against 746 and 625 ps in release 1.2, because the decode of offset 0x028
lies on the address's path to the response registers. Less the fabric
clock's 75 ps of uncertainty, 222 and 286 ps of the block's part stay
unused, so a master held to the 1.25 ns budget still meets the block. A chip
that was timed on release 1.2's models with tighter input delays than the
budget must be timed again on the ECO revision's views.

Release 1.6 lengthens the AHB-Lite paths again, through the command
revision's request and refusal logic. On its views and the sign-off runs' SS
means (112.1 and 108.2 ps on clk_fabric), an AHB-Lite input takes 959.2 ps
(ahb_haddr[5], 1000 MHz) and 954.4 ps (ahb_haddr[10], 1200 MHz) and an output
258.0 ps (ahb_hrdata[9]) and 262.4 ps (ahb_hrdata[4]). Less the fabric
clock's uncertainty, 216 and 221 ps of the input budget stay unused. The grid
ports' figures and clk_core's minimum period move by 0.1 ps at most.

The hold uncertainty is 8 ps. The minimum period of clk_core comes from paths
inside the block. Every path through an SRAM rests on the macro's
typical-only view with a 10% derate at every corner, so those figures are
estimates (*spinet-fft specification*, Timing budget).

The reset pins carry a setup arc in the model, from the synchronizer's first
flop. Both resets are asynchronous and synchronized inside, so the chip need
not time them against either clock. The block's constraints bound the reset
wire inside the block to 1 ns.

-----

The block is fed through 35 bumps on a 50 um grid from (25, 25) um of its
die, seven columns (x = 25 to 325 um) by five rows (y = 25 to 225 um). VDD
and VSS alternate as a checkerboard with VDD at (25, 25), so a bump is VDD
where its column and row indices have an even sum (18 VDD, 17 VSS). The
supply is 0.7 V.

The block draws its own M8 and M9 mesh under these bumps, and the LEF's VDD
and VSS pins are exactly its 14 M9 straps. The ECO revision places and
routes signal nets only, so the grid below is that of release 1.2.

.. list-table:: The block's M8 and M9 straps (um of the block's die, all 1.6 um wide)
   :header-rows: 1

   * - layer
     - net
     - straps
     - centres
     - extent
   * - M9, vertical
     - VDD
     - 7
     - x = 26.6 + 50i, i = 0 to 6
     - y = 2.151 to 241.929
   * - M9, vertical
     - VSS
     - 7
     - x = 23.4 + 50i, i = 0 to 6
     - y = 2.151 to 241.929
   * - M8, horizontal
     - VDD
     - 19
     - y = 14.1 + 12.5j, j = 0 to 18
     - x = 5.938 to 335.882
   * - M8, horizontal
     - VSS
     - 19
     - y = 10.9 + 12.5j, j = 0 to 18
     - x = 3.238 to 333.182

Under every bump column lies a pair of M9 straps, VSS 1.6 um west of the
column and VDD 1.6 um east of it, so each bump has a strap of either net
under its pad. The chip must connect a bump to the strap of its own net only.
M8 pairs lie at every quarter of the bump pitch (12.5 um apart), under every
bump row, halfway between rows and at the quarter points between them. The
lowest strap lies 8.7 um above the core's south edge. The pairs tie to M9 by
via arrays where they cross.

Below M8 the block has M7 and M6 straps at a 5.4 um pitch for each net, two
sets of M5 straps at that pitch, 1.35 um apart, and M1 and M2 rails on the
rows. Every rail therefore meets an M5 strap of its own net within 2 um. The
second M5 set stops at the top of the 3 um south pin strip, so the grid pins
keep the positions of release 1.0. M5 ties to the SRAMs' M4 rails. In each of
the five channels between the macros the rows stop at the macros' halo. One more M5 strap runs
along each side of the channel at the rail ends (ten in all, each from about
y = 72.5 um to the north edge of the core), so that those rails are fed at
both ends.

The chip's own M8 and M9 power grid stops at the block's edge, because the
abstract obstructs both layers over the die. The block is joined to the chip
supply through the bumps above it. The chip may also tie its M9 straps to the
ends of the block's M9 pins, 2.15 um inside the north and south edges, but
sign-off fed the block at its bumps alone, so the drop figures below hold for
that connection.

Sign-off fed each bump at five points along its own net's M9 strap, from 6 um
below to 6 um above the bump's centre, with ideal supplies at those points.
The figures below are therefore the block's drop alone. The chip's drop from
its supply to the block's bumps adds to it and must fit in what the block
leaves of the limit (3% of the supply at 1.25 times the virus's power, which is
2.4% at the virus's power).


Sign-off's power and IR checks take the virus's z pass, its highest-power
pass, in the window that the testbench prints for it. The virus draws at
least the workload's power in every pass that was run (*Design review*, R1,
and the run record *Power virus against the workload, pass by pass*). The
limits add 1.52 mW to each SRAM's Liberty power, so a busy bank counts about
3 mW in that pass, as the specification counts it, and an idle influence
SRAM 1.65 mW against 0.2 mW.

.. list-table:: Power and drop to plan for, release 1.6 (virus's z pass, TT)
   :header-rows: 1

   * - figure
     - 1000 MHz
     - 1200 MHz
   * - power, sign-off's count
     - 59.33 mW, 27.43 mW of it in the SRAMs
     - 68.85 mW, 29.61 mW of it in the SRAMs
   * - power, the specification's count (3 mW a busy SRAM, 0.2 mW an idle one)
     - 56.30 mW
     - 63.64 mW
   * - worst static drop, VDD (mV, % of 0.7 V, where)
     - 8.09 (1.16%), a lane 0 delay-line register at (56.7, 2.4) um in the south pin strip
     - 9.77 (1.40%), a clock buffer at (53.6, 15.9) um over lane 0
   * - worst static drop, VSS (mV, % of 0.7 V, where)
     - 6.66 (0.95%), beside a clock buffer at (233.0, 27.0) um
     - 8.19 (1.17%), beside a clock buffer at (239.3, 8.6) um over lane 1
   * - left to the chip at the block's bumps, VDD and VSS
     - 1.24% (8.7 mV) and 1.45% (10.1 mV)
     - 1.00% (7.0 mV) and 1.23% (8.6 mV)

The figures come from the command revision's recorded and release runs of
both grades (spinet_fft_cmd_handshake and spinet_fft_1200_cmd_handshake,
recorded on commits 550c213 and f683d01, release runs on commit 788d376).
The command ECO changes no supply metal, and release 1.4's power-grid
revision gave the same drops. In release 1.3 the worst drop was 9.95 and
9.14 mV (1000 MHz) and 11.42 and 11.14 mV (1200 MHz) on VDD and VSS.

In release 1.2 the virus's z pass drew 59.28 mW (1000 MHz) and 68.80 mW
(1200 MHz), and the worst drop was 1.42% on VDD and 1.31% on VSS (1000 MHz),
and 1.63% and 1.59% (1200 MHz), against the limit of 2.4%. In the 1200 MHz
grade the worst VSS point was a clock leaf in the south-west corner, the
block's farthest point from a VSS bump (run record *Power and drop of release
1.2*).

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
   * - functional
     - 0
     - 0
   * - scan shift
     - 1
     - 1

scan_en selects the scan input of every scan flop, opens every clock gate and
holds the SRAM enables off. test_mode bypasses the reset synchronizers, so the
reset pins reach the logic directly and the tester controls the resets. Only
these two modes are timed. Capture, with test_mode high and scan_en low, was
not timed by sign-off.

Every flop but the four reset synchronizer flops is on a chain. In release
1.2 the 12,303 scan flops form 16 chains on clk_core, cut into slabs of equal
count from north to south with chain 0 northmost (755 or 756 flops each), and
chain 16 on clk_fabric (219 flops). The ECO revision adds 24 flops. The eight
per-pass saturation bits join one clk_core chain and the 16 synchronizer
flops join chain 16, in both grades. Each chain that takes new flops takes an
even number of them, so no scan_out changes polarity, and chain 16 does not
end on a synchronizer's first stage. The command revision of release 1.6
adds core_active_q to chain 0 (756 flops) and its two synchronizer flops to
chain 16 (237), in both grades. The odd count would have inverted chain 0,
so the buffer that drives scan_out[0] became the inverter of the same drive
in its place. Each chain passes its input through uninverted.
The position of every flop in its chain, and whether it holds the shifted
bit true or inverted, is listed in the revision's chain file
(``build/cmd/final/spinet_fft_chains.txt``, or under ``build/1200/cmd/`` for
the 1200 MHz grade).

.. list-table:: Scan chains, release 1.6
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in each
   * - 0, with core_active_q
     - scan_in[0] to scan_out[0]
     - clk_core
     - 756
   * - 1 and 3 to 15
     - scan_in[n] to scan_out[n]
     - clk_core
     - 755 or 756
   * - 2, with the eight per-pass saturation bits
     - scan_in[2] to scan_out[2]
     - clk_core
     - 763
   * - 16, with the 16 synchronizer flops of SAT_PASSES and the two of
       core_active
     - scan_in[16] to scan_out[16]
     - clk_fabric
     - 237

Sign-off times shift at 10 ns (100 MHz) on both clocks. The project's scan
flush check shifts through every chain of each revision's final netlist with
one clock on both clock ports and both resets held high.

The SRAMs are tested by the block's own BIST, a March C- with all-zero and
all-one words on all ten SRAMs at once. Software starts it by writing CTRL
with BIST_START alone, which is refused with ERROR while the core is in reset,
busy or already in BIST. STATUS.BIST_BUSY is 1 until it ends, then
STATUS.BIST_DONE is set, IRQ_STATUS.BIST_DONE raises ahb_irq if it is
enabled, and BIST_RESULT has one fail bit for each SRAM (bank0 to bank7 are
bits 0 to 7, infl0 bit 8, infl1 bit 9). The BIST overwrites every SRAM and
clears TABLE_LOADED, so software must load the influence table again before
the next START.

BIST_DONE and BIST_RESULT hold the outcome until the next BIST_START that
completes with OKAY, or a fabric reset. The fabric holds them, so the outcome of a completed BIST stays
readable through a later core reset. A core reset while the BIST runs
abandons it, and it ends with BIST_DONE clear, BIST_RESULT zero and no
interrupt. The registers are given in the interface document (*spinet-fft
interface*, Registers, STATUS).

Estimates and what was not checked
----------------------------------

* The kit has only a typical timing and power view of fakeram7_2048x39.
  Paths through the SRAMs are timed on it with a 10% derate at every corner,
  and a real macro at SS would be slower, so those paths, the minimum period
  of clk_core and the SRAMs' power are estimates. The recorded run counts
  1.52 mW on top of each SRAM's Liberty power. In the virus's z pass that
  makes 3.00 to 3.03 mW for a busy bank, as the specification's 3 mW, and
  1.65 mW for an idle influence SRAM against its 0.2 mW, so the power and
  drop figures overstate the idle SRAMs' share (run record *Power virus
  against the workload, pass by pass*, SRAM power as the specification counts
  it).
* The kit has no layout of fakeram7_2048x39. The GDS holds it as an empty
  cell, and DRC and LVS took it as a black box by its LEF pins.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device.
* The DRC deck runs on a sample of 170 of the die's 850 windows, as sign-off
  draws them on every run. In release 1.2's recorded runs 148,497 markers
  (1000 MHz) and 146,294 markers (1200 MHz) fell in 15 rules that the kit's
  stock blocks break as well, most of them in the via rules of V4 to V7, and
  were not judged. On the default grade's layout of release 1.2 five further
  samples drawn with other seeds found no violation either, and the six
  samples together covered 380 of the 850 windows (run record *DRC on further
  samples of windows*). The 1200 MHz grade's layout was checked on the
  default sample alone. The chip's DRC will meet such markers inside the
  block.
* The kit has no antenna rules, so antennas were not checked.
* Power activity comes from a simulation without cell delays, so glitch power
  is left out.
* The drop is static. Dynamic drop at the clock edge, where the last clock
  stages switch together, was not analysed.
* Sign-off holds the committed views equal to those built from the final
  layout, but it does not time the block with the timing models.

Rebuilding the views
--------------------

A clean checkout rebuilds everything with make, given the prerequisites of
the project overview (*spinet-fft*, Building and testing). Each target runs
the stages before it that are missing, and a stage reruns only when the
content of its inputs changes. Every target takes ``GRADE=1200`` for the
1200 MHz grade, which builds under ``build/1200/``.

.. list-table::
   :header-rows: 1

   * - what
     - command
     - output (1000 MHz)
   * - LEF abstract, timing models and pin list of release 1.6, as handed off
     - none, committed
     - ``views/cmd_handshake/``
   * - final layout of release 1.6 (DEF, database, netlist, chain file, GDS)
       and its views
     - ``make cmd``
     - ``build/cmd/final/spinet_fft.*``, ``build/cmd/views/``
   * - committed views of release 1.6 from the ones just built
     - ``make cmd-views-commit``
     - ``views/cmd_handshake/``
   * - final layout of release 1.4 and its views
     - ``make grid``
     - ``build/grid/final/spinet_fft.*``, ``build/grid/views/``
   * - final layout of release 1.3 (DEF, database, netlist, chain file, GDS)
     - ``make eco``
     - ``build/eco/final/spinet_fft.*``, ``spinet_fft_chains.txt``
   * - views of release 1.3 (LEF, timing models, SPEF, netlist, SDC of each
       mode, pin list)
     - ``make eco-views``
     - ``build/eco/views/``
   * - committed views of release 1.3 from the ones just built
     - ``make eco-views-commit``
     - ``views/sat_passes/``
   * - final layout and views of release 1.2
     - ``make finish gds views``
     - ``build/flow/final/``, ``build/views/``
   * - release 1.6 signed off, the earlier final DEFs checked against their
       recorded checksums, and the project's own checks
     - ``make signoff`` (``REVISION=grid_hotspots``, ``sat_passes`` or
       ``frozen`` for an earlier revision)
     - ``build/signoff/spinet_fft_cmd_handshake/``
   * - arc tables
     - ``python3 scripts/liberty_arcs.py`` on the timing models
     - standard output

``make signoff`` builds the four revisions of the grade, checks that the
final DEFs of the frozen, per-pass saturation and power-grid revisions have
the checksums that their releases recorded, runs a whole sign-off of the
command revision and then the project's own checks on its layout. Sign-off
fails if the views just built differ from the committed ones, and ``make
cmd-views-commit`` then brings ``views/cmd_handshake/`` up to date.
