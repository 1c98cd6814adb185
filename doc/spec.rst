spinet-fft specification
========================

spinet-fft convolves a real 32x32x32 charge grid with a real influence
function by a three-dimensional FFT and returns the real potential grid. It is
the long-range electrostatics engine of the molecular-dynamics accelerator and
is built as one flat ASAP7 block, ``spinet_fft``, clocked at 1.0 GHz, and in a
second speed grade at 1.2 GHz (833 ps), the same design with the same
schedule in cycles (*spinet-fft integration notes*, Speed grades and views). The grid
arrives from the charge-spreading unit on the grid-in port and the potential
leaves to the same neighbour on the grid-out port. Software programs the
engine over an AHB-Lite slave on the fabric clock.

The ports and registers are described in *spinet-fft interface*. The
bit-exact reference model in ``model/`` follows this specification, and where
the two disagree the specification is corrected first.

Data flow
---------

Adjacent x samples ``(2m, 2m+1)`` are packed as one complex value, and the
grid is held as 16x32x32 complex values, one per word of eight banks. The grid
stays in the banks for the whole convolution, and each pass works in place.

.. list-table:: Phases of one convolution
   :header-rows: 1

   * - phase
     - work
     - cycles at LANES = 2
   * - load
     - 4,096 beats, four complex values to four banks each
     - 4,096
   * - x pass
     - 1,024 lines of 16 points
     - 8,192 + 80
   * - y pass, z pass
     - 512 lines of 32 points each
     - 2 x (8,192 + 96)
   * - fused pass
     - 8,188 bin pairs and 8 self-mirrored bins, split, scaled and merged
     - 16,392 + 24
   * - inverse z, y and x passes
     - as the forward passes, real and imaginary parts swapped
     - 2 x (8,192 + 96) + 8,192 + 80
   * - unload
     - 4,096 beats, four complex values from four banks each
     - 4,096

The sum is 74,304 cycles, as the schedule below gives them (the fused pass
ends 26 cycles after its last read). With a few cycles of control between
phases and the start handshake, one convolution takes about 74,450 cycles
against the limit of 80,000.

Number formats
--------------

A bank word holds one complex value: the real part in bits [37:19] and the
imaginary part in bits [18:0], each a 19-bit two's complement integer. Bit 38
is written 0 and never read.

Three operations on integers are used throughout:

* ``sat(v)`` clamps v to the symmetric range -262,143 to +262,143. A clamp
  sets the saturation sticky bit.
* ``half(v) = (v + ((v >> 1) & 1)) >> 1``, with an arithmetic shift. An odd v
  rounds to the even neighbour, and halves carry no bias.
* ``rot(v, w)`` rotates a complex value v by a coefficient w:

  ``re = sat((v.re*w.re - v.im*w.im + 2**16) >> 17)``

  ``im = sat((v.re*w.im + v.im*w.re + 2**16) >> 17)``

Coefficients are 19-bit two's complement with 17 fraction bits. The
coefficient of ``W^e`` (W = exp(-2 pi j / 32)) is
``(floor(cos(2 pi e / 32) * 2**17 + 0.5), floor(-sin(2 pi e / 32) * 2**17 + 0.5))``.
One is 131,072. ``rot(v, W^0)`` is therefore v, and ``rot(v, W^8)``
(multiplication by -j) is ``(v.im, -v.re)`` without rounding. The datapath may
implement such trivial rotations as multiplexers.

Pack
~~~~

Beat b carries raster samples 8b to 8b+7. Sample k sits on bits
[16k+15:16k]. The raster index r runs with x fastest, then y, then z, so beat b
holds x = 8(b mod 4) to 8(b mod 4)+7, y = (b >> 2) mod 32 and z = b >> 7.
Samples 2m and 2m+1 of the beat form the complex value at packed
x = 4(b mod 4) + m, with real part ``s(2m) * 8`` and imaginary part
``s(2m+1) * 8``. Pack does not saturate, so -262,144 can reach the banks.

FFT passes
~~~~~~~~~~

Every line is transformed by a radix-2\ :sup:`2` decimation-in-frequency
pipeline with five butterfly stages, s = 0 to 4. A 32-point line uses all
five stages. A 16-point line bypasses stage 0. Stage s pairs the positions
``i`` and ``i + 16 >> s`` inside each block of ``32 >> s`` positions and
computes, for the earlier value u and the later value v:

* ``p = u + v`` and ``q = u - v``
* if the stage's shift bit is set, ``p = half(p)`` and ``q = half(q)``
* ``p = sat(p)`` and ``q = sat(q)``
* p stays at the earlier position and q at the later one

After stages 0 to 3 each position n of the line is rotated by
``rot(x[n], W^e)``, with the exponent e from the table below. After stage 4
the line holds ``X[bitrev(n)]`` at position n, and the reorder buffer returns
it in natural order.

.. list-table:: Rotation exponents after each stage (n is the position in the line)
   :header-rows: 1

   * - after stage
     - 32 points
     - 16 points
   * - 0
     - 8 if n >= 24, else 0
     - stage bypassed
   * - 1
     - (n mod 8) * (2*n[3] + n[4])
     - 8 if n >= 12, else 0
   * - 2
     - 8 if (n mod 8) >= 6, else 0
     - 2 * (n mod 4) * (2*n[2] + n[3])
   * - 3
     - 4 * (n mod 2) * (2*n[1] + n[2])
     - 8 if (n mod 4) = 3, else 0

Only three stages have non-trivial coefficients: stage 1 in 32-point lines,
stage 2 in 16-point lines and stage 3 in 32-point lines (multiples of W^4).
The model checks these tables against a double-precision DFT.

An inverse pass swaps the real and imaginary parts of each value at the
lane's input and again at its output. This gives the unnormalized inverse DFT
with no negation, and -262,144 is not negated anywhere.

Each pass has one shift bit for each of its stages, from the registers
SHIFT_FWD and SHIFT_INV. The x and inverse x passes have four bits, for
stages 1 to 4.

Fused split-scale-merge pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the z pass, bank word k = (kx, ky, kz) holds the packed spectrum Z(k).
Its mirror is k' = (-kx mod 16, -ky mod 32, -kz mod 32). For each item the
fused pass reads A = Z(k) and B = Z(k'), with B = A for the eight
self-mirrored bins, and G1 and G2 from the influence table. The twiddle is
``T = W^kx``, and ``conj(T)`` is ``W^-kx``.

Split:

* ``E = (sat(half(A.re + B.re)), sat(half(A.im - B.im)))``
* ``O = (sat(half(A.im + B.im)), sat(half(B.re - A.re)))``
* ``F = rot(O, T)``
* ``X1 = (E.re + F.re, E.im + F.im)`` and ``X2 = (E.re - F.re, F.im - E.im)``

X1 is the real transform's bin (kx, ky, kz) and X2 its bin
(16 - kx, -ky, -kz). Both are 20-bit values and are not saturated.

Scale, with G an unsigned 16-bit fraction (65,535 is just under one):

* ``Y1 = (sat((X1.re*G1 + 2**15) >> 16), sat((X1.im*G1 + 2**15) >> 16))``
* ``Y2`` likewise from X2 and G2

Merge:

* ``Ey = (half(Y1.re + Y2.re), half(Y1.im - Y2.im))``
* ``Fy = (half(Y1.re - Y2.re), half(Y1.im + Y2.im))``
* ``Oy = rot(Fy, conj(T))``
* ``Z1 = (sat(Ey.re - Oy.im), sat(Ey.im + Oy.re))`` is written to k
* ``Z2 = (sat(Ey.re + Oy.im), sat(Oy.re - Ey.im))`` is written to k'

Ey and Fy cannot leave the 19-bit range and need no clamp. A self-mirrored
item writes Z1 alone, and a clamp of its unwritten Z2 does not count. The same
equations serve the kx = 0 and kx = 8 planes. For kx = 0, X2 is the bin
(16, -ky, -kz), and the kx = 16 plane of the real transform is therefore
scaled by the second value of the kx = 0 word.

Unpack
~~~~~~

Each 19-bit part v becomes the 16-bit sample ``(v + 4) >> 3``, clamped to
-32,767 to +32,767. A clamp sets the saturation sticky bit. The real part of
the complex value at packed x = m is output sample 2m and the imaginary part
sample 2m+1, in the same raster and beat order as grid-in.

Saturation
~~~~~~~~~~

The sticky bit STATUS.SATURATED is cleared when a convolution starts and set
by any clamp above during it. The model reports the same bit and, for each
pass, the number of clamps (one for each clamped real or imaginary part) and
the number of nonzero words.

A rotation of a full-scale value can leave the range even with all shift
bits set, because its magnitude grows by up to the square root of two.
Full-scale random grids therefore clamp in the x pass whatever the shifts.

Saturation by pass
~~~~~~~~~~~~~~~~~~

From release 1.3, the ECO revision, the register SAT_PASSES also tells which
passes clamped (*spinet-fft interface*, SAT_PASSES). Bit p is set by a clamp
in pass p, in the order x, y, z, fused, inverse z, inverse y, inverse x and
unload, so bit p is 1 exactly when the model counts a clamp in that pass. A
clamp belongs to the pass whose result word it clamps. SATURATED after a
convolution is the OR of the eight bits.

The sequencer keeps eight sticky flops (st_sat_passes) beside st_saturated, on
the ungated core clock. They clear at START and on a core reset, as
st_saturated does. Bits 0 to 6 take the lanes' and the split-scale-merge
units' clamp flags, qualified by lanes_live and ssms_live, and are indexed by
pass_index with no delay. Bit 7 takes the unpacker's flag alone.

* A flag rises one or two cycles after its clamp, inside the unit's
  pipeline and ahead of the clamped word. Every flag of a pass therefore comes
  before the pass's last write, after which pass_index moves on, and indexing
  by the undelayed pass_index puts each clamp in its own pass. A delay sized
  to the word latency (26 to 93 cycles) would not. The first clamp flags of
  the fused pass arrive 8 core edges after pass_index becomes 3, so a delay of
  8 cycles or more would count them in bit 2. A delay must stay under
  8 cycles.
* pass_index stays at 6 through the unload. A bit indexed by it would count
  the unpacker's clamps in bit 6, and bit 7 would never set, so bit 7 is
  taken from the unpacker's flag with no index. The unpacker's flag is low
  outside the unload.
* The lanes' and the split-scale-merge units' flags are held while their
  clocks are gated, which lanes_live and ssms_live mask, as for st_saturated.
  lanes_live falls in the second cycle of the unload, so bits 0 to 6 are
  stable for the whole unload.

The crossing of the bits and the timing of bit 7 against BUSY are given under
Crossings, and the register decode under Units.

Accuracy
~~~~~~~~

With Nf bits of SHIFT_FWD and Ni bits of SHIFT_INV set, the output grid is

``out = 2**(14 - Nf - Ni) * ifft3(fft3(s) * G / 65,536)``

where s is the input grid, G the influence function over the whole spectrum and
ifft3 the normalized inverse. Pack multiplies by 8 and unpack divides by 8. The
forward passes give the unnormalized DFT of the 16x32x32 packed grid divided by
2**Nf. The split gives the real transform's bins with no further factor, and the
merge returns the packed spectrum of the scaled bins, also with no factor. The
inverse passes give 16,384 = 2**14 times the normalized inverse divided by 2**Ni.
All 28 shift bits set therefore give 2**-14, and 14 bits set give unit gain.

The model was compared with that expression in double precision on the test
grids (``python3 model/accuracy.py``). Errors are in output LSBs.

.. list-table:: Accuracy on the test grids
   :header-rows: 1

   * - case
     - SHIFT_FWD
     - SHIFT_INV
     - scale
     - clamps
     - peak
     - max error
     - at
     - max error beyond 8 of the origin
     - RMS error
     - mean error
     - SNR (dB)
   * - checker
     - 0x3FFF
     - 0x0000
     - 1
     - 0
     - 8,192
     - 0.2
     - x=0 y=0 z=0
     - 0.2
     - 0.25
     - +0.000
     - 90.3
   * - dc
     - 0x3FFF
     - 0x0000
     - 1
     - 0
     - 16,384
     - 0.5
     - x=0 y=0 z=0
     - 0.5
     - 0.50
     - +0.500
     - 90.3
   * - dc_neg
     - 0x3FFF
     - 0x0000
     - 1
     - 16384
     - 16,384
     - 0.0
     - x=0 y=0 z=0
     - 0.0
     - 0.00
     - +0.000
     - inf
   * - random
     - 0x2AAF
     - 0x2AA8
     - 0.5
     - 9
     - 18,280
     - 67.5
     - x=22 y=6 z=23
     - 67.5
     - 25.56
     - +0.092
     - 46.6
   * - rot_clamp
     - 0x3FFC
     - 0x2800
     - 1
     - 1
     - 24,000
     - 243.6
     - x=2 y=31 z=31
     - 157.0
     - 3.76
     - +0.003
     - 34.0
   * - ssm_edge
     - 0x3FFF
     - 0x0000
     - 1
     - 0
     - 32,736
     - 0.5
     - x=1 y=0 z=0
     - 0.5
     - 0.35
     - +0.062
     - 96.3
   * - virus
     - 0x156F
     - 0x0A55
     - 0.5
     - 996
     - 16,383
     - 6771.3
     - x=13 y=24 z=1
     - 6771.3
     - 932.18
     - +10.060
     - 24.9
   * - workload_a
     - 0x2988
     - 0x2100
     - 128
     - 0
     - 16,817
     - 4.8
     - x=21 y=6 z=23
     - 4.8
     - 1.02
     - +0.098
     - 73.7
   * - workload_b
     - 0x1A90
     - 0x2008
     - 128
     - 0
     - 23,724
     - 5.1
     - x=7 y=26 z=7
     - 5.1
     - 1.11
     - +0.094
     - 77.3

half() rounds ties to even, so the shifted stages add no bias and the workloads
show no spike at the origin. An earlier round-half-up half() left a copy of the
kernel there, 29 LSBs high on the workloads. The mean error of about +0.1 LSB
that is left comes from unpack, which rounds ties up, and ties are one value
in eight there.

Clamps cost far more than rounding, because the error of each clamp spreads
along whole lines in the later passes. The random and virus grids clamp by
design, and the virus clamps in its x pass because of the rotation growth
described under Saturation.

The table leaves out sat, whose exact result lies far outside the sample
range.

Influence table
---------------

G is real and even in every axis, so the table holds it over kx = 0 to 8 and
the folded ky' = min(ky, 32 - ky) and kz' = min(kz, 32 - kz), 9 x 17 x 17 =
2,601 words. Word ``a = 289*kx + 17*kz' + ky'`` holds G(kx, ky', kz') in bits
[34:19] and G(16 - kx, ky', kz') in bits [15:0]. Bits 38:35 and 18:16 are
written 0. For kx = 8 both values are G(8, ky', kz'). Words 0 to 2,047 lie in
infl0 at address a, and words 2,048 to 2,600 in infl1 at address a - 2,048.
Software loads the table over the AHB-Lite window (*spinet-fft interface*,
section Registers).

Bank map
--------

Packed location (x, y, z) lies in bank ``hx(x) xor hy(y) xor hz(z)`` at word
``{x[3], y[4:0], z[4:0]}``. The three tables are:

.. list-table:: Bank hash tables
   :header-rows: 1

   * - v
     - hx(v)
     - hy(v)
     - hz(v)
   * - 0 to 7
     - v
     - v
     - v
   * - 8 to 15
     - 1, 6, 7, 4, 5, 2, 3, 0
     - v - 8
     - v - 8
   * - 16 to 23
     -
     - 2, 5, 4, 7, 6, 1, 0, 3
     - 4, 3, 2, 1, 0, 7, 6, 5
   * - 24 to 31
     -
     - 2, 5, 4, 7, 6, 1, 0, 3
     - 4, 3, 2, 1, 0, 7, 6, 5

Each table is one-to-one on each aligned group of eight values. The xor of
the hashes of v and -v is 1 for hx (mod 16), 2 for hy and 4 for hz (mod 32),
unless v = -v (0 and 8 for x, 0 and 16 for y and z). Two rules follow. The
eight values of an aligned group along any axis lie in eight different banks,
and a bin and its mirror lie in different banks unless the bin is
self-mirrored.

Schedule
--------

Each access is given as the cycle in which the bank's address is at the
SRAM's pins, counted from the first cycle of its phase. No bank is accessed
twice in one cycle. Phases do not overlap, and a phase starts after the last
write of the one before.

FFT passes
~~~~~~~~~~

A pass of N-point lines has 16,384/N lines and S = 16,384/(N*LANES) slots.
In slot i, lane l transforms the line whose line hash is
``C = (LANES*i + l) mod 8`` in group ``q = (LANES*i) div 8``. The line hash C
is the xor of the hashes of the two coordinates that are fixed along the line,
and the group fixes the rest:

.. list-table:: Line order
   :header-rows: 1

   * - pass
     - group q holds
     - the line with hash C
     - element n
   * - x and inverse x
     - z = q >> 2, y[4:3] = q mod 4
     - y[2:0] chosen so that hy(y) = C xor hz(z)
     - x = n
   * - y and inverse y
     - z = q >> 1, x[3] = q mod 2
     - x[2:0] chosen so that hx(x) = C xor hz(z)
     - y = n
   * - z and inverse z
     - y = q >> 1, x[3] = q mod 2
     - x[2:0] chosen so that hx(x) = C xor hy(y)
     - z = n

Element n of the line in slot i is read in cycle ``i*N + n`` and written back
in cycle ``i*N + n + D``. The latency D is 80 (five lines) for 16 points and
96 (three lines) for 32 points. In any cycle every access is to element
``n = cycle mod N`` of some line, in bank ``h(n) xor C``. The lines read in
slot i and those written (slot i - D/N) have disjoint hash sets, because D/N
is odd and not a multiple of four. A pass ends in cycle ``S*N + D - 1``.

Fused pass
~~~~~~~~~~

The items are taken in this order:

* kx from 0 to 8
* for kx = 1 to 7, kz from 0 to 31, and within it ky from 0 to 31
* for kx = 0 and 8, kz from 0 to 16, and within it ky from 0 to 31 when
  1 <= kz <= 15 and from 0 to 16 when kz is 0 or 16

That gives 7 x 1,024 + 2 x 514 = 8,196 items. The self-mirrored ones have kx
in {0, 8} and ky, kz in {0, 16}. Lane l takes items ``LANES*t + l`` for
t = 0, 1, and so on. It reads both bins and the influence word in cycle
``4t + l`` and writes both results in cycle ``4t + l + 26``. A self-mirrored
item reads and writes one bank. At LANES = 2, reads fall in cycles 0 and 1
mod 4 and writes in cycles 2 and 3 mod 4, and a cycle carries one pair.

At LANES = 4 the FFT passes take half as long, but a cycle of the fused pass
carries one read pair and one write pair, and the item order above cannot
keep their banks apart. The schedule enumerator of the model finds two
accesses to one bank in 1,941 of its 8,222 cycles, and no write delay from 23
to 259 cycles clears them. LANES therefore stays 2.

Load and unload
~~~~~~~~~~~~~~~

Beat b writes (load) or reads (unload) its four values in one cycle. Their
packed x values are an aligned group of four, so the four banks differ. At
most one beat is written or read in a cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - AHB-Lite slave, registers, interrupt
     - spinet_ahb
     - clk_fabric
   * - command and status crossing
     - spinet_cdc
     - both
   * - phase sequencer, configuration shadow
     - spinet_seq
     - clk_core
   * - stream pack, grid-in port register
     - spinet_pack
     - clk_core
   * - stream unpack, rounding, grid-out skid buffer
     - spinet_unpack
     - clk_core
   * - bank addressing, line and item order, bank hash
     - spinet_addr
     - clk_core
   * - crossbar, bank input registers, read selects
     - spinet_xbar
     - clk_core
   * - FFT datapath, one per lane
     - spinet_fft_lane
     - clk_core
   * - split-scale-merge, one per lane
     - spinet_ssm
     - clk_core
   * - memory BIST
     - spinet_mbist
     - clk_core
   * - wrappers
     - spinet_sram, spinet_clock_gate, spinet_sync, spinet_reset_sync
     - either

LANES is a parameter of the top, 2 or 4. The crossbar has 2*LANES read ports
and 2*LANES write ports. In the FFT passes lane l uses read port l and write
port l. In the fused pass lane l reads A on port 2l and B on port 2l+1 and
writes Z1 and Z2 on the same ports. Pack uses write ports 0 to 3 and unpack
read ports 0 to 3. Each bank's input register (enable, write enable, address
and data) is the last flop before the macro and is placed beside its pins.

From release 1.3 the AHB-Lite slave decodes register index 10 (offset
0x028, SAT_PASSES). The decode is added by new gates ORed into the address
check and into the read-only check, and the read data takes one more select
input on bits 7 to 0, masked as SATURATED is until the core is seen busy.
Without index 10 in the read-only check, a write to 0x028 would pass the
address check and fall into the default arm of the zero-wait write, which
writes SHIFT_INV. With it, the write gets ERROR.

The banks take each grid-in beat in the cycle after it arrives. Pack
therefore never stalls and needs no skid buffer, and gin_ready is a flop that
depends only on the phase and the beat count. Unpack reads a beat only when
its output buffer (the grid-out register and four entries) has room for it.
A credit returns in the cycle in which a beat leaves, which keeps unpack at
full rate with no adder on the gout_ready path. The write-back addresses of a
pass come from a second copy of the address generator, started D cycles after
the first.

Read path and lane timing
~~~~~~~~~~~~~~~~~~~~~~~~~

An access in cycle c has its address in the bank input register during c.
The macro's output is valid during c+1, passes the 8:1 read select and is
captured in the lane input register at the end of c+1. A write in cycle c
needs its data in the lane's output register during c-1, from where it passes
the write select into the bank input register. The FFT lane therefore takes a
value in cycle c+2 and returns the same element D - 3 cycles later: 77 cycles
for 16 points and 93 for 32. The split-scale-merge unit returns an item
23 cycles after it takes it. Each pads its pipeline to that latency.

FFT lane
~~~~~~~~

The lane is a single-path delay feedback pipeline of five radix-2 stages with
feedback delays 16, 8, 4, 2 and 1, followed by a reorder that returns each
line in natural order. The non-trivial rotation after stage 1 (32 points) and
the one after stage 2 (16 points) do not occur in the same line. One
coefficient rotator therefore serves both, and it swaps position with a -j
multiplexer as the line size changes. After stage 3 the rotations by W^4 and
W^12 are two constant multiplications, with the constant split at bit 9. The
rotator's coefficients are looked up a cycle ahead, and its products are
pipelined over four stages: operands, partial products, combined halves and
the rounded sum, which the clamp follows. The datapath latency of the lane is
72 cycles for 32 points and 56 for 16, and a delay before its output register
pads it to 93 and 77. The lane registers its pass configuration as the first
element of a pass enters, and the sequencer holds cfg_points32, cfg_inverse
and cfg_shift from that cycle until the pass has drained. The reorder uses two
bit-swap stages holding 21 words, not a full line buffer with a read
multiplexer.

The lane runs in each cycle while its clock is enabled and takes one value per
cycle from the first element of a pass to its last. It keeps running for the
pass's drain, so the last line leaves with the same latency. Its ``sat``
output is registered and rises two cycles after the clamp (one cycle in the
split-scale-merge unit), which the sequencer's sticky bit allows for because
it stays open until the drain ends. From release 1.3 the same flags set the
per-pass bits (Saturation by pass).

About 93 words are in flight in a lane at any time, and its flop count is set
by the schedule's latency rather than by the arithmetic. The delay lines store
every other word inverted, because the library's small flops have only an
inverted output.

Split-scale-merge
~~~~~~~~~~~~~~~~~

The unit takes one item every four cycles and shares its multipliers over them.
The split rotation, the four G products and the merge rotation need 4, 4 and 4
real products, which three multipliers each serve over four cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk_core
     - clk_core
     - 1.0 ns
     - 10 ns
   * - clk_fabric
     - clk_fabric
     - 2.5 ns, asynchronous to clk_core
     - 10 ns

Modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1,
test_mode = 1). Both clock ports carry the shift clock in shift mode.

Resets
~~~~~~

Each reset pin asserts asynchronously into a two-flop reset synchronizer
(spinet_reset_sync) in its domain, whose flops are the only ones with an
asynchronous clear. Its output passes two further plain flops, and only their
output is used, as a synchronous reset for every other flop and in every clock
gate's enable. A reset therefore reaches the logic two or three cycles after
the pin falls, always at a clock edge, and leaves it on the fourth rising edge
after the pin rises. test_mode bypasses the synchronizer, so scan controls the
reset directly.

The core stretches its reset. Once the synchronized core reset is seen, the
core stays in reset for at least eight core cycles after it ends, and this
state is sent to the fabric from a flop. The fabric's synchronizer then
samples every core reset, however short the pin's pulse, while the clk_fabric
period is shorter than eight clk_core periods.

A core reset alone abandons the convolution, the BIST or the table access in
progress. Ready and valid on the grid ports are low from the first core edge
at which the reset is seen until the core is out of reset and the engine is
started again. The fabric registers keep their values. Because the neighbour
is not reset and the grid ports carry no beat marker, software must have the
neighbour restart both streams at beat 0, and confirm this by writing
CTRL.STREAM_RESTART before the next start.

A fabric reset alone clears the registers, the interrupt and the table-loaded
bit. A running convolution finishes on its shadowed configuration. The
saturation bits (SATURATED, and SAT_PASSES from release 1.3) are core levels
and keep their values through a fabric reset.

Crossings
~~~~~~~~~

Commands cross from the fabric to the core by a four-phase handshake with held
data. The fabric holds the command, its address, data and the two shift
registers while its request is high. The core synchronizes the request,
captures the held data, waits three core cycles and samples the synchronized
request again. It acts and acknowledges only if the request is still high, and
otherwise discards the capture. After its reset the core ignores a request
until it has seen it low once. The fabric answers the AHB-Lite access when the
acknowledge arrives, and drops the request, with an ERROR response, when it
sees the core's reset. Status levels (busy, BIST busy and result, saturation,
core in reset) cross by two-flop synchronizers (spinet_sync) and are stable
while they are read. From release 1.3 the eight per-pass saturation bits cross
the same way, through u_cdc.u_sync_sat_passes (16 flops on clk_fabric).

Each crossing path is bounded to 1 ns with clock latency ignored, which is one
core period at 1.0 GHz and 1.2 periods at 833 ps. The fabric takes a convolution's end
from the synchronized busy level and holds BUSY one fabric cycle longer
(busy_prev_q), so that a status level set shortly before busy falls is seen
in any read that shows BUSY at 0. For the saturation bits this works as
follows.

* st_saturated is set a cycle after the clamp flags (through clamp_seen).
  The unload's last clamp sets it one core cycle before st_busy falls.
* st_sat_passes[7] follows the unpacker's flag without that cycle and sets
  two core cycles before st_busy falls at the latest. Bits 0 to 6 are final
  before the unload starts, at least 4,096 cycles earlier.
* Bit 7 and busy pass two-flop synchronizers of the same fabric clock. With
  its two core cycles of lead, a bit 7 path that takes the whole 1 ns bound
  while busy's takes none still reaches its synchronizer 1.0 ns (1000 MHz) or
  0.67 ns (1200 MHz) before busy's fall reaches its own. Bit 7 is therefore
  captured no later than busy's fall, and the fabric cycle (2.5 ns) by which
  BUSY is held comes on top.
* Bit 7's wire may thus be up to a core period longer than st_saturated's,
  which has one cycle of lead. On the layouts of release 1.3 the path from
  st_sat_passes[7] into its synchronizer is 25 ps (1000 MHz) and 76 ps
  (1200 MHz) longer than st_saturated's at SS, because the bit's flop sits
  east of u_cdc beside the unpacker's flag (run record *Per-pass saturation
  ECO*).

Clock gating
~~~~~~~~~~~~

Each lane, each split-scale-merge unit, pack, unpack, the BIST and each SRAM
has a separate clock gate (spinet_clock_gate, an ICG cell with scan_en as its
test enable). A gate's enable is a flop's output ORed with its domain's
synchronized reset. An SRAM's gate opens in the cycles in which the SRAM is
accessed and in no others, and an idle SRAM draws no clock power.

Test
~~~~

Full scan covers all flops except the reset synchronizers, in 16 chains on
clk_core and one on clk_fabric (ports scan_in[16:0] and scan_out[16:0]). In the
RTL the scan outputs are tied low and the chains are stitched after placement.
SRAM enables are held off while scan_en is high. The BIST runs a March C- on
all ten SRAMs at once, with all-zero and all-one words, and reports a fail bit
for each SRAM.

Simulation model of the SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PDK's model of fakeram7_2048x39 ORs each write into the old word and reads
unknown after an idle cycle. Simulation therefore uses the project's model
(``model/fakeram7_2048x39.sv``), in which a write overwrites the word. rd_out
holds the stored word after the edge of an enabled read and is unknown after
any other edge, so the design uses rd_out only in the cycle after an enabled
read. A testbench run injects a stuck-at fault with the plusarg
``+sram_fault=NAME:ADDR:BIT:VALUE`` (decimal ADDR, BIT and VALUE), which the
model whose hierarchical name contains NAME (for example ``bank3`` or
``infl0``) applies to every read of that word.

Unit interfaces
---------------

Inside the core each flop is reset synchronously by ``rst`` (active high),
the conditioned core reset. Values are ``{re, im}``, 38 bits.

.. list-table:: spinet_fft_lane
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - clk, rst
     - in
     - gated core clock, synchronous reset
   * - in_valid, in_first, in_data[37:0]
     - in
     - one element a cycle, with in_first marking element 0 of a line
   * - cfg_points32, cfg_inverse, cfg_shift[4:0]
     - in
     - 32-point lines, inverse pass, shift bit of stage s on bit s (bit 0 is
       not used for 16 points), held for a pass and its drain
   * - out_valid, out_first, out_data[37:0]
     - out
     - the same element 77 (16 points) or 93 (32 points) cycles later, in
       natural order
   * - sat
     - out
     - high in a cycle in which any clamp happened

.. list-table:: spinet_ssm
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - clk, rst
     - in
     - gated core clock, synchronous reset
   * - in_valid, in_a[37:0], in_b[37:0], in_g[31:0], in_kx[3:0], in_self
     - in
     - one item at most every four cycles (A, B, the influence pair
       {G1, G2} and kx), with in_self making B = A
   * - out_valid, out_z1[37:0], out_z2[37:0], out_self
     - out
     - Z1 and Z2, 23 cycles after in_valid
   * - sat
     - out
     - high in a cycle in which any clamp happened

The command crossing gives the sequencer one pulse for each command that the
core is to act on, with the held data, and takes back one pulse when the
command is done.

.. list-table:: spinet_cdc, core side
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - cmd_valid, cmd_op[1:0], cmd_addr[11:0], cmd_wdata[31:0],
       cmd_shift_fwd[13:0], cmd_shift_inv[13:0]
     - out
     - a command: 0 START, 1 BIST_START, 2 table write, 3 table read
   * - cmd_done, cmd_rdata[31:0]
     - in
     - the command is done, with the data of a table read
   * - st_busy, st_bist_busy, st_bist_done, st_bist_fail[9:0], st_saturated
     - in
     - core status levels, from flops
   * - st_sat_passes[7:0]
     - in
     - per-pass saturation bits, from flops (release 1.3)
   * - core_rst, fabric_rst
     - out
     - the conditioned resets of both domains, from flops, with the
       eight-cycle stretch in core_rst

.. list-table:: spinet_mbist
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - clk, rst
     - in
     - gated core clock, synchronous reset
   * - start
     - in
     - one-cycle pulse
   * - busy, done, fail[9:0]
     - out
     - levels, with done and fail held until the next start
   * - active
     - out
     - the BIST controls all ten SRAMs
   * - ce, we, addr[10:0], wdata[38:0]
     - out
     - one request for all ten SRAMs, at the SRAM pins in cycle t+1 for a
       request in cycle t
   * - rdata[389:0]
     - in
     - rd_out of SRAM i on bits [39i+38:39i], in cycle t+2 for a read
       requested in cycle t

Floorplan
---------

The ten macros are placed upright along the north edge and are not rotated.
A fakeram7_2048x39 is 20.33 um wide and 166.6 um tall, with all its pins on
its west edge. The macros therefore stand in pairs whose pin edges face a
shared channel, with the west macro of a pair mirrored (MY) and the east one
in R0. The influence pair is westmost, beside the AHB-Lite slave and the BIST,
and the eight banks follow in order. Each bank's input registers are placed in
its channel beside its pins. The read selects and the lane input registers are
placed under the middle of the bank row, and the farthest rd_out pin (bank0
and bank7) is about 167 um from them.

The south band below the macro row holds the logic, with the lanes and
split-scale-merge units in the middle and pack and unpack along the grid pins.
The west edge carries the clocks, resets, AHB-Lite and test pins, and a west
margin of 25 um keeps it free of macros.

The south edge carries the 260 grid pins in the neighbour's order. From the
west they are gin_valid, gin_ready, gout_valid and gout_ready, then grid-in
sample 0, grid-out sample 0, grid-in sample 1 and so on to sample 7, with
bit 0 westmost within a sample. Grid-out sample k is therefore beside grid-in
sample k. ``constraints/pin_order.txt`` lists the order.

Sizes
~~~~~

The outline is a rectangle 1.4 times as wide as tall at 53% utilization,
counting standard cells and macros over the core area. With A the standard
cell area of the scan netlist and 33,871 um2 for the ten macros:

* core area = (A + 33,871) / 0.53
* core height H = sqrt(core area / 1.4), core width W = 1.4 H
* channel width = (W - 25 - 10 x 20.33) / 5, at least 12 um
* logic band height = H - 166.6 um less the macro halo

The channel is at least 12 um only if W is at least 288.3 um, that is, if A
is at least 6,930 um2.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline with it. The scan netlist of the frozen
RTL has 7,319.9 um2 of standard cells in 46,375 instances, and swapping its
12,303 flops to scan flops adds 896.9 um2, which makes A 8,216.8 um2. We
allow 7% more for taps, port buffers, the clock tree and repair, as measured
on the first placements, which gives 8,791.9 um2.

.. list-table:: Frozen outline
   :header-rows: 1

   * - figure
     - value
   * - core area
     - (8,791.9 + 33,869.8) / 0.53 = 80,494 um2
   * - core height
     - 239.76 um (888 rows of 0.27 um)
   * - core width
     - 335.664 um (1.400 times the height, on the 0.054 um site grid)
   * - core margin
     - 2.16 um on every side
   * - die
     - 339.984 x 244.08 um, die_area_um2 = 82,983.3
   * - channel width
     - (335.664 - 25 - 203.3) / 5 = 21.47 um
   * - logic band
     - 239.76 - 166.6 = 73.2 um below the macro row

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Timing budget
-------------

At the slow corner a core cycle of 1,000 ps loses 30 ps of uncertainty, about
40 ps of flop setup and about 25 ps of skew, which leaves about 900 ps per
stage. The 5% late derate takes about 45 ps of a full-cycle path.

The bank read is the tightest one-cycle path: 218 ps of access, 240 ps with
the 10% derate of the macro's typical-only view, about 167 um of buffered
wire and the 8:1 read select, about 450 ps in all. A real macro at the slow
corner would be slower (about 305 ps if it scaled like the cells), and each
figure that rests on the macro's typical-only view is therefore an estimate.
The SRAM clock pins are clocked from the register tree about 40 ps early,
which adds read margin.

At the fast corner the early SRAM clock shrinks to about 22 ps and does not
cover the macro's 50 ps input hold by itself. The bank input registers are
LVT, and each SRAM input has room for one hold delay cell.

Connecting the SRAM clock gates to the register tree as leaves made the macros'
clock 108 ps late instead of early, because the nets above a leaf run along the
macro row. The gates therefore get a separate branch, taken from the trunk
stage that brings the macros' clock nearest the target time. On the final
layout of release 1.1, with extracted wires, the SRAM clocks arrive 53 to
57 ps before the registers' mean at the slow corner.

Synthesis spends whatever slack a path has on area and keeps no margin, so the
placed design meets the period by about 35 ps whatever the pipeline depth. A
deeper pipeline in the lane's rotator and the split-scale-merge multiplies
moved the placed margin from 29 to 35 ps only. The margin that the clock tree
and the routed wires need comes from the repair after the tree, which sizes up
the cells on the few paths that need it.

The grid ports spend 400 ps of the cycle outside, so every grid port is a flop
at the pin and both ready signals are flops. The AHB-Lite ports spend 1.25 ns
of the 2.5 ns fabric cycle outside and are also flops at the pins.

Power grid
----------

Bumps are on a 50 um pitch from (25, 25) um of the die, VDD and VSS
alternating as a checkerboard with VDD at (25, 25). The grid has M1 and M2
rails, M5 and M6 straps that also tie the macros' M4 rails, M7 straps, and M8
and M9 as a mesh under the bumps. Signals stay on M1 to M7. The logic band
draws most of the current, so the M5 to M7 straps run at one pitch of 5.4 um
across it, offset from the south pin tracks, with a second M5 set between
them above the pin strip. M7 straps are 0.544 um wide,
within the 0.64 um that the PDK allows on M7. In a strip 3 um deep at the
south pin edge only M5 continues, and M6 and M7 stop short of it.

The static IR drop limit is 3% of the supply at 1.25 times the virus's power.
Static drop is linear in current, and the limit is therefore 2.4% at the
virus's power, which is how sign-off judges it. Each bump feeds the M9 strap
of its own net under its pad. A busy SRAM counts 3 mW and an idle one 0.2 mW.
The macro's Liberty was expected to carry about 2.8 mW at 1 GHz. Over the
virus's whole run it gives 0.67 to 0.78 mW for each SRAM. In the virus's z
pass, the window that sign-off's drop check takes, a busy bank draws 1.5 mW
from its Liberty and an idle influence SRAM 0.13 mW. The limits add 1.52 mW
to every SRAM, so sign-off counts a busy bank at 3.0 mW, as specified, and an
idle influence SRAM at 1.65 mW, which overstates the drop slightly.
