spinet-fft integration notes
============================

``spinet_fft`` is one flat ASAP7 block with ten fakeram7_2048x39 SRAMs and
51,627 placed cells. Its core runs at 1.0 GHz on clk_core, and its AHB-Lite
slave at 400 MHz on clk_fabric. The grid ports face the charge-spreading unit
across the south edge, and the clocks, resets, AHB-Lite and test pins sit on
the west edge. These notes give what the chip needs to place, clock, power
and test the block. Figures come from the final layout of release 1.1, that
of commit f39e94a, which passed the whole sign-off run recorded in commit
b460107 and the release run that followed, unless a table says otherwise.

The LEF abstract, the three timing models and the pin list are committed
under ``views/``, and the chip should take them from there. Every whole
sign-off run rebuilds them from the final layout and holds the committed
copies equal to the ones just built. The netlist, SPEF, SDC and GDS are not
committed, and ``make views`` and ``make gds`` build them (see Rebuilding the
views below).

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
``views/spinet_fft.pins.txt``, and the pins are in the LEF abstract
``views/spinet_fft.lef``. The meaning of each port is given in the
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
south edges. We need no halo beyond what the chip's router takes to reach the
pins.

Clocks and resets
-----------------

clk_core (1.0 GHz) and clk_fabric (400 MHz) are asynchronous to each other and
need no phase or frequency relation. Status crosses by two-flop synchronizers
and commands by a four-phase handshake, and every crossing path inside the
block is bounded to 1 ns. The clock pins sit together at the north end of the
west edge, where the clock tree's trunk starts.

The block's clock tree delays each clock by up to a few hundred picoseconds
between its pin and its registers. The port budgets count from the mean
arrival at the block's registers. The chip must therefore clock the
neighbour's grid registers and the AHB-Lite master's registers at that time,
which means reaching the block's clock pins earlier by the insertion delay in
the table below. The timing model carries it as its clock-tree paths.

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

In scan shift both clock ports carry the shift clock, at 10 ns (100 MHz) as
the shift constraints time it. Chains 0 to 15 shift on clk_core and chain 16
on clk_fabric.

Resets
~~~~~~

rst_core_n and rst_fabric_n are active low and asynchronous at the pins. Each
enters a two-flop synchronizer in its domain, and every other flop is reset
synchronously, so a reset takes effect only while its clock runs. At power-up
the chip must hold both resets low with both clocks running. Our four-state
power-up check held them for 60 ns (fabric) and 67 ns (core), and every
control output was known after the release. Until the clocks have run in
reset the outputs hold no defined value. No path runs from a reset pin to an
output.

The block needs no minimum reset width from its logic, because each
synchronizer clears asynchronously and the core holds itself in reset for at
least eight core cycles however short the pulse. The pulse must still clear
the synchronizer flops (DFFASRHQNx1, 35 to 50 ps of clear pulse at SS for
transitions of 5 to 40 ps in the kit's Liberty), which the timing model does
not check. We ask the chip to hold a reset low for at least one cycle of its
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
     - Commands that need the core get ERROR with no wait state until
       CORE_IN_RESET clears, and a command in its wait states gets ERROR.
       RESTART_REQUIRED is set, TABLE_LOADED is cleared, and BUSY falls
       without CONV_DONE. A running BIST is abandoned, while the outcome of
       a completed one stays readable (see Test below).
   * - rst_fabric_n
     - Unaffected. A running convolution finishes.
     - Every transfer gets ERROR until the fourth rising clk_fabric edge after
       the release (or one edge later). The registers, ahb_irq and
       TABLE_LOADED clear, and BUSY stays 1 until a running convolution ends.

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
corner. ``flow/views.tcl`` writes each in a session of its own (``make
views``), from the final layout with its own extracted parasitics and the
functional constraints, without their port driver, which the chip sets
itself. Sign-off holds each committed model equal to the one just built from
the final layout, within 1% or 0.5 ps on any figure.

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - conditions
   * - SS
     - ``views/spinet_fft.slow.lib``
     - 0.63 V, 100 C
   * - TT
     - ``views/spinet_fft.typical.lib``
     - 0.70 V, 25 C
   * - FF
     - ``views/spinet_fft.fast.lib``
     - 0.77 V, 0 C

The models are of the functional mode, with scan_en and test_mode at 0, so
those two pins have no arc. Every clock-to-output arc is written twice, and
the group with an ``sdf_cond`` holds the early times, as the file's header
says. A timer that does not follow this convention must be told which group
is which. ahb_htrans[0] has no arc, because the slave reads only bit 1 of the
transfer type.

Most inputs load the chip by 0.7 to 0.9 fF at SS. ahb_hsize[0] (1.0 fF),
ahb_hsize[2] and ahb_hwrite (2.0 fF each), gin_valid (2.7 fF), gout_ready
(3.6 fF), clk_core (2.4 fF), clk_fabric (3.3 fF), rst_core_n (2.7 fF),
rst_fabric_n (1.7 fF), test_mode (8.0 fF) and scan_en (8.5 fF) load it more.
Outputs may drive up to 92 fF. Sign-off timed every port driven by
BUFx4_ASAP7_75t_R and loaded with 2 fF.

``scripts/liberty_arcs.py`` prints the worst arcs of each port group as RST
tables, at 20 ps transitions on clock and data and a 2 fF load unless told
otherwise (``--transition``, ``--load``)::

    python3 scripts/liberty_arcs.py views/spinet_fft.slow.lib views/spinet_fft.typical.lib views/spinet_fft.fast.lib

It exits 1 if a port group has no arc or a port falls in no group, and 2 if
it cannot read a file. The table below is its output on the three models,
beside the specification's budgets. A budget is the part of the cycle spent
outside the block, counted from the mean register clock arrival. Scan ports
have the grid budget on clk_core and 1 ns on clk_fabric in both modes.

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

Power
-----

The block is fed through 35 bumps on a 50 um grid from (25, 25) um of its
die, seven columns (x = 25 to 325 um) by five rows (y = 25 to 225 um). VDD
and VSS alternate as a checkerboard with VDD at (25, 25), so a bump is VDD
where its column and row indices have an even sum (18 VDD, 17 VSS). The
supply is 0.7 V.

The block draws its own M8 and M9 mesh under these bumps, and the LEF's VDD
and VSS pins are exactly its 14 M9 straps.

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

Sign-off's power and IR checks take the virus's z pass, from 85,804 to
94,095 ns of its run (8.29 us), which is its highest-power pass. The
influence table load over AHB-Lite lies before it. The limits add 1.52 mW to
each SRAM's Liberty power, so a busy bank counts 3.00 to 3.03 mW in that
pass, as the specification counts it, and an idle influence SRAM 1.65 mW
against 0.2 mW.

.. list-table:: Figures of the final sign-off run
   :header-rows: 1

   * - figure
     - value
   * - run
     - whole sign-off, PASS, on the layout of commit f39e94a, run from a
       fresh clone with ``make signoff SIGNOFF_FLAGS=--record``, figures
       recorded in commit b460107
   * - placed cells
     - 51,627, with 8,695.9 um2 of standard cell area
   * - die
     - 82,983.3 um2
   * - setup WNS at SS, func and shift
     - +29.9 ps and +628.0 ps
   * - hold WNS at FF, func and shift
     - +9.0 ps
   * - power on the virus in its z pass (test=virus, TT)
     - 59.28 mW, of which 31.85 mW in the standard cells (5.40 mW in the
       clock tree) and 27.43 mW in the SRAMs (12.23 mW from the macro's
       Liberty and 1.52 mW added to each)
   * - the same pass with the SRAMs counted as the specification counts them
     - 56.25 mW (3 mW for each of the eight busy banks, 0.2 mW for each
       idle influence SRAM)

.. list-table:: Worst static drop in the virus's z pass, recorded run
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - worst drop (mV)
     - 9.95
     - 9.14
   * - worst drop (% of 0.7 V)
     - 1.42
     - 1.31
   * - where (um of the block's die)
     - (273.0, 2.4), a lane 1 delay-line register in the south pin strip
     - (38.7, 2.7), a lane 0 delay-line register in the south pin strip
   * - share of the 2.4% limit taken by the block
     - 59%
     - 54%
   * - left to the chip at the block's bumps, at the virus's power
     - 0.98% (6.9 mV)
     - 1.09% (7.7 mV)

On the final layout the workload's drop in its own z pass is 9.49 mV on VDD
and 9.00 mV on VSS, at 58.62 mW.
The IR report gives the power by group and the drop in other windows (run
record *Power virus and static IR drop*).

We compared the virus with the workload pass by pass (run record *Power
virus against the workload, pass by pass*). On the layout of release 1.0 the
virus drew more than the workload in every pass of a convolution, and on this
layout it does so in the y, z, fused and inverse z passes that we ran again,
by 1.1% in the z pass and by up to 18.2% in the inverse z pass. It is
therefore the worst case that the review asked for (*Design review*, R1,
closed). Over whole runs the workload draws more, only because the virus run
spends almost half its time loading the influence table, which lies outside
every pass. The z pass is the virus's highest whether the SRAMs are counted
as sign-off counts them (59.28 mW) or as the specification does (56.25 mW).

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

Every flop but the four reset synchronizer flops is on a chain, 12,303 scan
flops in all. The clk_core flops are cut into 16 slabs of equal count from
north to south, chain 0 northmost, and the clk_fabric flops form chain 16.
Each chain passes its input through uninverted. The position of every flop in
its chain, and whether it holds the shifted bit true or inverted, is listed in
``build/flow/4_place_chains.txt``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in each
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - scan_in[n] to scan_out[n]
     - clk_core
     - 755
   * - 3, 7, 11, 15
     - scan_in[n] to scan_out[n]
     - clk_core
     - 756
   * - 16
     - scan_in[16] to scan_out[16]
     - clk_fabric
     - 219

Sign-off timed shift at 10 ns (100 MHz) on both clocks. The scan flush check
shifted through all 17 chains of the final netlist with one clock on both
clock ports and both resets held high.

The SRAMs are tested by the block's own BIST, a March C- with all-zero and
all-one words on all ten SRAMs at once. Software starts it by writing CTRL
with BIST_START alone, which is refused with ERROR while the core is in reset,
busy or already in BIST. STATUS.BIST_BUSY is 1 until it ends, then
STATUS.BIST_DONE is set, IRQ_STATUS.BIST_DONE raises ahb_irq if it is
enabled, and BIST_RESULT has one fail bit for each SRAM (bank0 to bank7 are
bits 0 to 7, infl0 bit 8, infl1 bit 9). The BIST overwrites every SRAM and
clears TABLE_LOADED, so software must load the influence table again before
the next START.

BIST_DONE and BIST_RESULT hold the outcome until the next BIST_START or a
fabric reset. The fabric holds them, so the outcome of a completed BIST stays
readable through a later core reset. A core reset while the BIST runs
abandons it, and it ends with BIST_DONE clear, BIST_RESULT zero and no
interrupt. The registers are given in the interface document (*spinet-fft
interface*, Registers, STATUS).

The 1200 MHz grade
------------------

The block comes in two speed grades. The default grade, which the rest of
these notes describe, runs clk_core at 1.0 GHz. The 1200 MHz grade is the
same RTL through the same flow with clk_core at 833 ps (``make signoff
GRADE=1200``), and passed its own whole sign-off run (run record *Release
1.2 sign-off*). A convolution then takes 74,364 cycles, 61.9 us, against
74,360 cycles and 74.4 us; the four extra cycles are the AHB-Lite status poll
and START command between two convolutions, which run on the 400 MHz fabric
clock and its synchronizers and so take more core cycles at the higher core
clock.

.. image:: layout_1200.png
   :width: 900

The picture is ``flow/picture.py`` on the 1200 MHz grade's final layout, the
one that the release run spinet_fft_1200 judged (commit 459c069), drawn as
``make picture`` draws the default grade's::

    python3 flow/picture.py --def build/1200/flow/final/spinet_fft.def \
        --netlist build/1200/flow/final/spinet_fft.v doc/layout_1200.png

What the chip sees of the 1200 MHz grade is the same as the default grade's
in every respect but timing and power: the outline, the pins and their order,
the layers and keep-outs, the power grid and bumps, the clock and reset
scheme, the fabric clock (400 MHz), the scan chains and the shift timing
(100 MHz). Its LEF and pin list are byte for byte the default grade's. Its
views are committed under ``views/1200/``, with the same names, and every
whole sign-off run of the grade holds them equal to the ones just built:

.. list-table::
   :header-rows: 1

   * - corner
     - view of the 1200 MHz grade
   * - SS
     - ``views/1200/spinet_fft.slow.lib``
   * - TT
     - ``views/1200/spinet_fft.typical.lib``
   * - FF
     - ``views/1200/spinet_fft.fast.lib``
   * - abstract and pins
     - ``views/1200/spinet_fft.lef``, ``views/1200/spinet_fft.pins.txt``

A chip built for the 1200 MHz grade must take these models, not those under
``views/``: the two layouts differ in their cells and clock tree, so every
arc differs.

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

The crossing paths between clk_core and clk_fabric keep their bound of 1 ns
in both grades, which is 1.2 core periods at 833 ps. The comment above that
bound in the functional constraints still calls it one core period, which
holds for the default grade only. The bound still suffices: a command's data,
and the read data that answers it, are held until the receiving side has seen
the request or the acknowledge through two synchronizer flops, at least two
periods of the receiving clock after the launch (1.67 ns at the core, 5 ns at
the fabric), and a status level enters a two-flop synchronizer, whose first
flop may go metastable whatever the bound (the specification, Crossings). The comment will be
corrected in the next release that changes the constraints.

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

The chip must plan for this power and drop at 1200 MHz (run record *Release
1.2 sign-off*; pass by pass in the run record *Power virus against the
workload, pass by pass*):

.. list-table:: Power and drop of the 1200 MHz grade
   :header-rows: 1

   * - figure
     - value
   * - virus, z pass, sign-off's count (1.52 mW added to each SRAM)
     - 68.80 mW, of which 39.19 mW in the standard cells (6.63 mW in the
       clock tree) and 29.61 mW in the SRAMs
   * - virus, z pass, the specification's count (3 mW a busy SRAM, 0.2 mW
       an idle one)
     - 63.59 mW
   * - workload, z pass, sign-off's and the specification's count
     - 67.99 mW and 62.77 mW
   * - workload over a whole convolution (61.99 us), both counts
     - 56.24 mW and 57.71 mW, that is 3,486 nJ and 3,577 nJ a convolution
   * - worst static drop in the virus's z pass, VDD
     - 11.42 mV (1.63% of 0.7 V), at (263.9, 2.4) um in the south pin strip
   * - worst static drop in the virus's z pass, VSS
     - 11.14 mV (1.59%), at (23.5, 15.1) um, a clock leaf in the
       south-west corner
   * - left to the chip at the block's bumps, at the virus's power
     - 0.77% (5.4 mV) on VDD, 0.81% (5.7 mV) on VSS

The drop is fed and counted as for the default grade (Power above). On VSS
the grade's worst point is at a clock leaf, 0.30 mV above the worst logic
pin, where the default grade's worst pins on both rails
are logic cells; the last clock stages stay below the logic at the worst VDD
pin in both grades (run record *The 1200 MHz speed grade*, Drop at the
grade's power).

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
* The DRC deck ran on a sample of 170 of the die's 850 windows, as sign-off
  draws them on every run. In the default grade's recorded run 148,497
  markers fell in 15 rules that the kit's stock blocks break as well, most of
  them in the via rules of V4 to V7, and were not judged (146,294 in the
  1200 MHz grade's run). On the default grade's layout five further samples
  drawn with other seeds found no violation either, and the six samples
  together covered 380 of the 850 windows (run record *DRC on further samples
  of windows*); the 1200 MHz grade's layout was checked on the default sample
  alone. The chip's DRC will meet these markers inside the block.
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
the project overview (*spinet-fft*, Building and testing), that is, the
sign-off command, the tools named in the tool notes and the ASAP7 platform at
``$FLOW_HOME``. Each target runs the stages before it that are
missing, and a stage reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - view
     - command
     - output
   * - LEF abstract, timing models and pin list, as handed off
     - none, committed
     - ``views/spinet_fft.lef``, ``spinet_fft.slow.lib``,
       ``spinet_fft.typical.lib``, ``spinet_fft.fast.lib``,
       ``spinet_fft.pins.txt``
   * - LEF abstract, timing models, SPEF, final netlist, SDC of each mode,
       pin list
     - ``make views``
     - ``build/views/spinet_fft.lef``, ``spinet_fft.slow.lib``,
       ``spinet_fft.typical.lib``, ``spinet_fft.fast.lib``,
       ``spinet_fft.slow.spef``, ``spinet_fft.typical.spef``,
       ``spinet_fft.fast.spef``, ``spinet_fft.v``, ``spinet_fft.func.sdc``,
       ``spinet_fft.shift.sdc``, ``spinet_fft.pins.txt``
   * - committed views from the ones just built
     - ``make views-commit``
     - the five files under ``views/`` above
   * - final layout (DEF, database, netlist)
     - ``make eco``
     - ``build/flow/final/spinet_fft.def``, ``.odb``, ``.v``
   * - GDS
     - ``make gds``
     - ``build/flow/final/spinet_fft.gds``
   * - scan chain list
     - ``make place``
     - ``build/flow/4_place_chains.txt``
   * - sign-off figures
     - ``make signoff``
     - ``build/signoff/spinet_fft/report.json``
   * - workload power
     - ``make workload-power``
     - ``build/signoff/spinet_fft_workload/``
   * - arc tables
     - ``python3 scripts/liberty_arcs.py`` on the timing models
     - standard output
   * - any of the above for the 1200 MHz grade
     - the same command with ``GRADE=1200``
     - ``views/1200/``, ``build/1200/views/``, ``build/1200/flow/``,
       ``build/signoff/spinet_fft_1200/``

``make views`` writes each corner in a session of its own and takes about a
minute and a half on a built layout. ``make signoff`` builds the layout from
synthesis to GDS and the views, runs the whole sign-off (about 65 minutes)
and then the project's own checks on the final layout, about 80 minutes in
all. Sign-off fails if the views just built differ from the committed ones,
and ``make views-commit`` then brings ``views/`` up to date.
