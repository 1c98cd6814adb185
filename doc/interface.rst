spinet-fft interface
====================

``spinet_fft`` takes and returns grid beats on two valid/ready ports on
clk_core and is programmed over an AHB-Lite slave on clk_fabric. A testbench
that follows the rules below and the arithmetic of *spinet-fft specification*
can check each port bit by bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz (1.2 GHz in the 1200 MHz grade)
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - clk_fabric
     - in
     - 1
     -
     - west
     - fabric clock, 400 MHz, asynchronous to clk_core. Its period must be
       longer than one and a half and shorter than eight clk_core periods.
   * - rst_fabric_n
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_fabric
     - west
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - clk_fabric
     - west
     - AHB-Lite slave outputs
   * - ahb_irq
     - out
     - 1
     - clk_fabric
     - west
     - interrupt, active high, level
   * - gin_valid, gin_data[127:0]
     - in
     -
     - clk_core
     - south
     - grid-in beat
   * - gin_ready
     - out
     - 1
     - clk_core
     - south
     - grid-in ready
   * - gout_valid, gout_data[127:0]
     - out
     -
     - clk_core
     - south
     - grid-out beat
   * - gout_ready
     - in
     - 1
     - clk_core
     - south
     - grid-out ready
   * - scan_en, test_mode
     - in
     - 1
     -
     - west
     - both 0 in functional mode, both 1 in scan shift
   * - scan_in[16:0], scan_out[16:0]
     - in, out
     - 17
     -
     - west
     - scan chains 0 to 15 on clk_core, 16 on clk_fabric

Every output comes from a flop, and no path runs from a reset pin to an
output. HBURST, HPROT and HMASTLOCK are not used and are tied off at
integration.

Grid ports
----------

Both grid ports are valid/ready streams on clk_core. A beat moves at a rising
edge at which valid and ready are both high. Once gout_valid is high, it and
gout_data hold until the beat moves. After the last beat of a convolution,
gout_data holds that beat until the next convolution starts or a core reset.
Sample k of a beat is on bits [16k+15:16k], as a 16-bit two's complement
value. Beats run in raster order, and beat b holds the samples with raster
index 8b to 8b+7, where the raster index is x + 32y + 1024z.

A convolution takes 4,096 grid-in beats and gives 4,096 grid-out beats.
gin_ready is low until a convolution starts, is high through the load, and
falls after the 4,096th beat. A beat offered before the start waits. Grid-out
beats follow once all passes are done. gout_ready may be held low for any
time, and the engine waits. The convolution ends when the 4,096th grid-out
beat moves.

Registers
---------

The slave decodes ahb_haddr[11:0] for 32-bit accesses (ahb_hsize = 2) at
word-aligned addresses. Every other access, and an address outside the table,
gets the ERROR response and changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5346_0000 + LANES
     - bits [7:0]: LANES
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - bit 0 START, bit 1 BIST_START, bit 2 STREAM_RESTART
   * - 0x008
     - STATUS
     - RO
     - see below
     - bit 0 BUSY, 1 BIST_BUSY, 2 TABLE_LOADED, 3 SATURATED, 4 BIST_DONE,
       5 BIST_FAIL, 6 CORE_IN_RESET, 7 RESTART_REQUIRED
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 CONV_DONE, bit 1 BIST_DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 CONV_DONE, bit 1 BIST_DONE
   * - 0x014
     - SHIFT_FWD
     - RW
     - 0
     - [3:0] x pass stages 1 to 4, [8:4] y pass stages 0 to 4, [13:9] z pass
       stages 0 to 4, bit 0 of each field for its lowest stage
   * - 0x018
     - SHIFT_INV
     - RW
     - 0
     - [4:0] inverse z stages 0 to 4, [9:5] inverse y stages 0 to 4,
       [13:10] inverse x stages 1 to 4, bit 0 of each field for its lowest
       stage
   * - 0x01C
     - BIST_RESULT
     - RO
     - 0
     - bit i set when SRAM i fails (bank0 to bank7 are 0 to 7, infl0 8,
       infl1 9)
   * - 0x020
     - INFL_ADDR
     - RW
     - 0
     - [11:0] table word address, 0 to 2,600
   * - 0x024
     - INFL_DATA
     - RW
     -
     - [31:16] G(kx, ky', kz'), [15:0] G(16 - kx, ky', kz')
   * - 0x028
     - SAT_PASSES
     - RO
     - 0
     - bits [7:0]: a clamp in each pass of the last convolution (see
       SAT_PASSES below), from release 1.3

A write to a read-only register gets ERROR. Bits above a register's fields
read 0 and ignore writes, and CTRL bits above bit 2 do not count as commands.
SAT_PASSES is present from release 1.3, the ECO revision. In earlier releases
0x028 lies outside the table and gets ERROR for reads and writes.

After a fabric reset every STATUS bit reads 0 except BUSY, BIST_BUSY,
CORE_IN_RESET and SATURATED, which follow the core, and SAT_PASSES keeps its
value. SATURATED and SAT_PASSES are core levels, which a fabric reset does not
clear. This holds for every release. The interface of releases 1.0 to 1.2
left SATURATED out of the bits that follow the core, but the RTL of those
releases keeps it through a fabric reset as well.

STATUS
~~~~~~

* BUSY is 1 from the completion of an accepted START until the core has
  finished the convolution. The core's busy level falls two clk_core cycles
  after the 4,096th grid-out beat moves and then crosses to the fabric (at
  most four clk_fabric cycles).
* BIST_BUSY is 1 from the completion of an accepted BIST_START until the BIST
  ends. BIST_DONE is then 1 until the next accepted BIST_START or a fabric
  reset, and BIST_RESULT holds the outcome for as long. BIST_FAIL is the OR of
  BIST_RESULT.
* TABLE_LOADED is 1 when 2,601 INFL_DATA writes have been accepted at the
  addresses 0, 1, 2 and so on to 2,600, in that order, since the last write to
  INFL_ADDR, and none of the events below has happened since. A fabric reset
  counts as a write of 0 to INFL_ADDR, so 2,601 writes in order right after it
  set the bit, while after a BIST_START or a core reset a write to INFL_ADDR is
  needed first.
* SATURATED is the saturation sticky bit of the last convolution
  (*spinet-fft specification*, section Saturation). It is cleared when a
  convolution starts, and reads 0 from the completion of an accepted START
  until the core is seen busy, because the core's clear takes that long to
  cross. From release 1.3, SATURATED after a convolution equals the OR of the
  bits of SAT_PASSES.
* CORE_IN_RESET is the core's reset state as the fabric sees it.
* BUSY, BIST_BUSY and SATURATED are core levels, and a core reset clears
  them. A fabric reset does not clear SATURATED. A BIST abandoned by a core
  reset ends with BIST_DONE clear, BIST_RESULT zero and no interrupt. The
  outcome of a BIST that completed before a core reset stays readable,
  because the fabric holds BIST_DONE and BIST_RESULT.
* RESTART_REQUIRED is set when the fabric sees the core enter reset while the
  fabric itself is out of reset. It is cleared by CTRL.STREAM_RESTART and by a
  fabric reset. For this bit alone a fabric reset starts with the core
  assumed in reset, so a power-up with both resets does not set it.
  CORE_IN_RESET follows the core from the first transfer after the fabric's
  reset window.

TABLE_LOADED is cleared by a write to INFL_ADDR, an accepted BIST_START, a
core reset and a fabric reset. After any of these the table must be loaded
again before a start.

SAT_PASSES
~~~~~~~~~~

SAT_PASSES is present from release 1.3. Bit p is set when a clamp happens in
pass p of the last convolution. A clamp belongs to the pass whose result word
it clamps, and the unpacker's clamp of a grid-out sample belongs to the
unload. Bit p is therefore 1 exactly when the model counts one or more clamps
in that pass (*spinet-fft specification*, section Saturation).

.. list-table::
   :header-rows: 1

   * - bit
     - pass
     - clamps counted
   * - 0
     - x
     - lane butterflies and rotations
   * - 1
     - y
     - lane butterflies and rotations
   * - 2
     - z
     - lane butterflies and rotations
   * - 3
     - fused split-scale-merge
     - split, scale and merge
   * - 4
     - inverse z
     - lane butterflies and rotations
   * - 5
     - inverse y
     - lane butterflies and rotations
   * - 6
     - inverse x
     - lane butterflies and rotations
   * - 7
     - unload
     - rounding to 16-bit samples

* The register clears when a convolution starts, where SATURATED clears, and
  is masked as SATURATED is. It reads 0 from the completion of an accepted
  START until the core is seen busy.
* While BUSY is 1, the bit of a finished pass is final and the bit of the
  running pass may read either value. Bits of passes not yet started read 0.
* Once a STATUS read has shown BUSY at 0 after a convolution, every later
  read of SAT_PASSES gives its final value, and SATURATED equals the OR of its
  bits. This also holds for a read made when CONV_DONE is seen.
* A core reset clears it. A fabric reset does not, as for SATURATED.
* A write gets ERROR with no wait state and changes nothing. SHIFT_INV in
  particular keeps its value.

The bits are core levels and cross to clk_fabric by two-flop synchronizers,
as SATURATED does. Bits 0 to 6 are stable for the whole unload before BUSY
falls. Bit 7 can be set in the last cycles of the unload, shortly before the
core's busy level falls, and the rule above holds because the fabric holds
BUSY for one fabric cycle beyond its synchronizer output. The margin is
derived in *spinet-fft specification*, section Crossings.

Commands
~~~~~~~~

A write to CTRL must set one bit at most. Two or more bits give ERROR and no
command. A write of zero is accepted and does nothing.

.. list-table:: Command outcomes
   :header-rows: 1

   * - command
     - accepted when
     - otherwise
     - effect
   * - START
     - TABLE_LOADED set, and none of CORE_IN_RESET, BUSY, BIST_BUSY and
       RESTART_REQUIRED set
     - ERROR, nothing starts
     - the core copies SHIFT_FWD and SHIFT_INV and starts a convolution, and
       the write completes with OKAY once the core has acknowledged
   * - BIST_START
     - not CORE_IN_RESET, BUSY or BIST_BUSY
     - ERROR
     - TABLE_LOADED, BIST_DONE and BIST_RESULT clear when the write completes
       with OKAY, and the BIST overwrites all ten SRAMs
   * - STREAM_RESTART
     - always
     -
     - RESTART_REQUIRED clears
   * - INFL_ADDR write
     - value at most 2,600
     - ERROR, no change
     - sets the address, clears TABLE_LOADED and restarts the load count
   * - INFL_DATA write
     - not CORE_IN_RESET, BUSY or BIST_BUSY, INFL_ADDR at most 2,600
     - ERROR, no change, address not advanced
     - writes the word at INFL_ADDR, then INFL_ADDR advances by one
   * - INFL_DATA read
     - not CORE_IN_RESET, BUSY or BIST_BUSY, INFL_ADDR at most 2,600
     - ERROR
     - returns the word at INFL_ADDR, then INFL_ADDR advances by one

START, BIST_START and INFL_DATA accesses take wait states (ahb_hreadyout
low) while the command crosses to the core and back: six to eight clk_fabric
cycles, and up to ten for a START, BIST_START or INFL_DATA access whose
address phase comes within three clk_fabric cycles of the completion of
another of these, and up to eleven for the first of these after a fabric
reset that cut another off, because every such access waits for the previous
handshake to return to zero. Every other write to CTRL and every write to
INFL_ADDR takes one wait state, in which the write data is checked, and so
does a refused START or BIST_START. A refused INFL_DATA access, an unmapped,
misaligned or wrongly sized access and a write
to a read-only register get ERROR with no wait state. Every other access
completes with no wait state.

While the fabric is held in reset, every transfer gets ERROR. The window ends
at the fourth rising edge of clk_fabric after rst_fabric_n rises. The core's
reset ends twelve core edges after rst_core_n rises (four for the synchronizer
and eight of stretch), and the fabric sees CORE_IN_RESET clear two or three
fabric edges later. Until then an INFL_DATA access gets ERROR with no wait
state, and a START or BIST_START gets ERROR after the one wait state in which
the write data is checked, as every refused command does. An ERROR response
takes the usual two cycles (ahb_hreadyout low
with ahb_hresp high, then both high) and may follow wait states. A write that
gets ERROR changes nothing. ahb_hrdata changes only in the last cycle of a
read that completes with OKAY, and a read that gets ERROR returns undefined
data.

If the core enters reset while a command waits for it, the fabric drops the
request and answers ERROR. A table write so answered may or may not have
reached the SRAM.

The interrupt ahb_irq is high when any bit is set in both IRQ_STATUS and
IRQ_ENABLE. It comes from a flop that takes both registers' new values at each
clk_fabric edge, so ahb_irq changes at the edge at which a read's address
phase first returns the new values. CONV_DONE is set when BUSY falls after a
convolution, and BIST_DONE when BIST_BUSY falls.

Resets
------

A reset pin's fall reaches its domain's logic two or three rising edges of its
clock later, so the port flops (gin_ready, gout_valid) are low from the third
or fourth rising edge after the fall. Its rise reaches the logic on the fourth
rising edge after it. The cycles in between are the domain's reset window.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - event
     - outcome
   * - core reset during load, passes or unload
     - The convolution is abandoned. gin_ready and gout_valid are low from the
       first core edge at which the reset is seen. A beat that moves at that
       edge is lost with the abandoned work. The fabric sets
       RESTART_REQUIRED, clears TABLE_LOADED, and BUSY falls without
       CONV_DONE. A core reset after the last grid-out beat but before BUSY
       reads 0 may or may not set CONV_DONE, and sets RESTART_REQUIRED
       either way.
   * - core reset, then START
     - ERROR until software writes STREAM_RESTART, after having the
       neighbour restart both streams at beat 0, and reloads the table.
   * - core reset during a command's wait states
     - ERROR. A START either never reaches the core or starts a convolution
       that the reset abandons. It is not replayed after the core's reset
       ends, because the core ignores a request until it has seen it low.
   * - core reset, however short
     - The core holds itself in reset for at least eight core cycles after the
       synchronized reset ends, so the fabric sees CORE_IN_RESET while the
       clk_fabric period is within its limit (Ports).
   * - fabric reset during a convolution
     - The convolution finishes on its copied shifts. The registers read their
       reset values, except that BUSY stays 1 until the convolution ends and
       CONV_DONE is then set, and that SATURATED and SAT_PASSES follow the
       core's levels. If the convolution ends before the first transfer after
       the window, CONV_DONE stays clear.
   * - fabric reset during a BIST
     - The BIST runs on. BIST_BUSY stays 1 until it ends, and BIST_DONE,
       BIST_RESULT and IRQ_STATUS.BIST_DONE are then set.
   * - fabric reset after a convolution
     - SATURATED and SAT_PASSES keep the last convolution's values.
   * - fabric reset during a command's wait states
     - The command is dropped before the core acts on it, or completed with
       the data that was held before the reset. The core does not act on a
       mixture of held and new data. If the reset reaches the fabric before
       the acknowledge, the access gets ERROR even where the core has acted,
       and BUSY shows a convolution that started. The next START, BIST_START
       or INFL_DATA access waits until the core has finished the command
       that the reset cut off, with up to eleven wait states, and gets ERROR if
       that command started a convolution or a BIST. This holds from
       release 1.6.
   * - transfer in the fabric's reset window
     - ERROR, and nothing changes. ahb_hreadyout is high outside the
       response.
   * - first transfer after the fabric's reset window
     - Served normally, with the wait of a command given above.

A transfer whose address phase is sampled at the fourth rising edge of
clk_fabric after rst_fabric_n rises, or earlier, falls in the window. With
the first synchronizer stage resolving late, the window can end one edge
later.
