Top-level verification
======================

The top-level testbench drives ``spinet_fft`` at its ports alone, as
*spinet-fft interface* describes them. It is the AHB-Lite master, with pipelined
transfers, wait states of another slave and deselected and IDLE transfers, and
it is the grid neighbour on both streams, with optional gaps on grid-in and
stalls on grid-out. Grid-out beats are compared bit by bit with the model's
vectors in ``tests/cases``. The same testbench runs on the RTL and on the flat
gate-level netlist, so it uses no internal names. A run passes when its last
line is ``BENCH PASS``. Every failure is also printed as an ``ERROR`` line with
its group and time.

Runs
----

The eleven runs are listed in ``design.json``, and ``tb/run_bench.sh`` runs
them one after the other.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - what it does
     - what it checks
   * - ``+test=workload``
     - Loads the workload table once and runs workload_a and workload_b back
       to back, the second START as soon as BUSY reads 0.
     - Both outputs bit-exact, SATURATED, CONV_DONE and ahb_irq. Prints
       ``conv_cycles`` (first grid-in beat to first grid-in beat) and the pass
       boundaries of the first convolution.
   * - ``+test=virus``
     - One convolution of the power virus at full rate.
     - Output bit-exact, SATURATED set. Prints the pass boundaries.
   * - ``+test=stalls +seed=1``
     - The random case with random gaps on grid-in and random stalls on
       grid-out.
     - Output bit-exact, gout_data held while stalled.
   * - ``+test=scaling``
     - The sat, dc, dc_neg, checker, rot_clamp and ssm_edge cases.
     - Outputs bit-exact and SATURATED for each shift setting.
   * - ``+test=ahb``
     - Register access, decode errors, ignored transfers, the table window,
       back-to-back transfers, interrupts with one BIST and a core reset.
     - Reset values, ERROR and wait-state rules, read data, RW1C, ahb_irq,
       RESTART_REQUIRED, BIST_DONE kept through the core reset and CTRL with
       several bits.
   * - ``+test=table``
     - Partial and out-of-order loads, read-back, a full load, a BIST, then a
       reload and a convolution.
     - TABLE_LOADED in every case, INFL_ADDR counting, refused accesses during
       a BIST and a convolution.
   * - ``+test=bist``
     - One BIST and a core reset, a second BIST with a core reset and a fabric
       reset after it, then a BIST cut by a core reset and a BIST cut by a
       fabric reset.
     - BIST_BUSY, BIST_DONE, BIST_FAIL, BIST_RESULT, IRQ_STATUS and ahb_irq
       at each step (see below).
   * - ``+test=bist_fault +sram_fault=bank5:1234:17:1``
     - As ``+test=bist`` with bank5 bit 17 of word 1234 stuck at 1, and two
       BISTs back to back at the start.
     - BIST_RESULT reads bit 5 alone after each completed BIST and after a
       core reset that follows one.
   * - ``+test=core_reset``
     - Core resets in the load, in the unload with gout_ready held low, in a
       START's wait states and as pulses shorter than a core cycle, then a
       full convolution.
     - Ports low from the reset, BUSY without CONV_DONE, RESTART_REQUIRED,
       TABLE_LOADED, no replayed START, a clean restart.
   * - ``+test=fabric_reset``
     - Fabric resets after a core reset, in a convolution, in a table write
       and in a START's wait states.
     - The reset window, reset values, the convolution finishing with
       CONV_DONE, table contents, no mixed command.
   * - ``+test=handshake``
     - Core resets 0 to 6 core cycles after the address phase of a START, a
       table write, a table read and a BIST_START.
     - Responses, status after each reset, a read-back of the whole table.

The ECO revision's bench
------------------------

Release 1.3 runs a patched copy of the testbench, model and vectors
(``eco/sat_passes/bench.patch``), applied in the grade's build folder with the
RTL patch, while ``tb/`` and ``tests/cases`` stay as released. The patched
model gives every case a fourth config word, the expected SAT_PASSES, and the
generator adds nine cases that clamp in one step alone: sat_x, sat_y, sat_z,
sat_inv_z, sat_inv_y and sat_inv_x in the pass's last line, sat_fused_first
and sat_fused_last in the first and the last fused item that can clamp, and
sat_unload in the last sample of the last grid-out beat. The generator
refuses a case whose clamps fall anywhere else.

Every convolution of the eleven runs also checks SAT_PASSES against the model
and SATURATED against the OR of its bits, and ``+test=ahb`` now expects OKAY
for a read of 0x028 and ERROR for a write. A twelfth run checks the register
itself.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``+test=sat_passes``
     - The nine single-step cases and the sat case in a row, a fabric reset
       in the sat case's fused pass and another after it, writes to 0x028,
       a refused START, table accesses, a BIST, a core reset in a
       convolution, sat_unload, sat_x and sat_unload again at 0.833 ns, and
       last the sat case with clk_fabric stopped through its whole
       convolution.
     - Each bit set alone and cleared by the next START, reads right after
       START (masked), reads every 1,024 core cycles during BUSY (finished
       passes final, later passes 0, no bit falls), STATUS and SAT_PASSES
       read back to back as BUSY falls, both kept through a fabric reset,
       ERROR with SHIFT_INV and SHIFT_FWD unchanged, cleared by a core reset
       including the first access after it, and both masked after a START
       whose convolution ended before the fabric saw it busy.

The twelve runs take about 25 s together, against the bench's budget of
40 s, so the register's checks share one run. On copies of the patched RTL the
runs of release 1.3 caught 13 of 14 deliberate faults: bit 7 from the pass
index, no decode of a write to 0x028, a clear on any command, a clear on BIST,
no clear on a core reset or on START, only lane 0's or only the first
split-scale-merge unit's flag counted, a loop over six passes, two
synchronizer bits swapped, a wrong read select, and no size or upper-address
check at 0x028. The survivor, no read mask after START, is now caught by the
last part of the sat_passes run. Removing the lanes_live or the ssms_live
qualifier of bits 0 to 6 passes every run, and both changes are equivalent
(below). Sign-off's default mutation draw on the patched copy placed no mutant
in the ECO's lines and left the three survivors below.

SAT_PASSES mutations
~~~~~~~~~~~~~~~~~~~~

**Read mask after START.** While both clocks run, the mask never reaches a
port. The sequencer takes a START at a core edge at which it clears
st_sat_passes, raises st_busy and sets cmd_done, and u_cdc raises ack_q one
core edge later. All three cross by two-flop synchronizers on clk_fabric, so
in the fabric cycle in which the acknowledge first shows, fab_sat_passes is
already 0 and the synchronized busy already 1. start_pending_d is 1 in that
cycle through start_complete, but the cycle is a wait state of the CTRL write,
and hrdata_q takes read data only for a zero-wait read. In the next cycle
busy_prev_q is 1, so start_pending_d is 0 again. A core reset does not change
this, because it clears ack_q at the same edge as st_busy. The mask is there
for the crossing in silicon, where the acknowledge can settle a fabric cycle
ahead of the clear and of busy.

The mask does act when clk_fabric stops after the START's request has risen
and stays stopped until the convolution has ended. The fabric then never sees
the core busy, start_pending_q stays set, and every read until a reset falls
in the masked window. The sat_passes run ends with such a convolution. It
holds clk_fabric low from the edge that raises the request until 100 core
cycles after the last grid-out beat, then expects BUSY 1, SATURATED 0 and
SAT_PASSES 0 in the reads right after the START and 16 fabric cycles later,
and SAT_PASSES 0xFF with SATURATED alone in STATUS after a fabric reset.
Without the mask the run fails::

   ERROR [sat with clk_fabric stopped] 1228994.120 ns: sat, read 0 after a START across the stop: SAT_PASSES 0x000000ff (ERROR 0), expected 0

In this case BUSY stays 1 until a core or fabric reset and CONV_DONE is never
set. The interface gives clk_fabric as a 400 MHz clock, so a stop lies outside
it, but an SoC that gates its bus clock while the engine runs would see this.

**lanes_live and ssms_live.** Without either qualifier the bits are the same
for every input, because a unit's flag is 0 in every cycle in which its
qualifier is 0.

* A lane or split-scale-merge unit is clocked at a core edge when its enable
  (lane_clock_enable or ssm_clock_enable), core_rst or scan_en was high before
  the edge. lanes_live and ssms_live are the enables one edge later, so when
  the qualifier is 0 the unit's sat holds the value of its last clocked edge.
  That edge is a reset edge, the last edge of one of the unit's passes, or a
  scan_en edge outside them.
* The gates take core_rst, so a core reset clocks the units and clears sat,
  and the same reset clears lanes_live and ssms_live.
* u_addr's write stream repeats the read stream D cycles later (80 for the x
  and inverse x passes, 26 for the fused pass and 96 for the others), a
  unit's in_valid comes 4 cycles after the read stream's request, and
  pass_done is registered from the last write request. The sequencer drops
  the enable at the next edge, which still clocks the unit. A unit
  therefore sees D - 3 clocked edges with in_valid low before its gate closes:
  93 after the z pass, 77 after the inverse x pass and 23 after the fused
  pass.
* Every clamp term of spinet_ssm is gated by step[1] to step[17], the shift
  register of in_valid, and sat is their OR one edge later, so 18 edges with
  in_valid low give sat 0.
* Every clamp term of spinet_fft_lane is gated by a valid bit that looks back
  at most 45 cycles, which reads in_valid_q or group_valid[1] to
  group_valid[3]. position steps every clocked edge, so group_valid shifts
  every 16 edges. From any state, 49 edges with in_valid low clear these bits,
  and clamped and sat follow in two more, 51 in all.
* Outside its passes a unit's in_valid is 0 (lane_in_valid needs a non-fused
  pass and ssm_in_valid the fused one), so scan_en edges keep sat at 0.

A probe on a copy of the patched RTL found no cycle with a flag at 1 and its
qualifier at 0 in the twelve runs. It counted 93, 77 and 23 edges with in_valid
low at every closing of the gates in ``+test=virus`` and
``+test=sat_passes``. The last lane flag fell at least 46 clocked cycles (z
pass) and 34 (inverse x pass) before lanes_live, in the cases that clamp in a
pass's last line. The last fused flag fell at least 1,042 cycles before
ssms_live, because the last fused items of the cases do not clamp.

The command revision's bench
----------------------------

Release 1.6 runs a second patched copy, with ``eco/cmd_handshake/bench.patch``
applied after the per-pass saturation patches. The configuration allows
twelve listed runs, so its two new tests run at the end of listed ones and the
list stays as it is.

.. list-table::
   :header-rows: 1

   * - test, in run
     - stimulus
     - checks
   * - ``reset_cmd``, in ``+test=fabric_reset``
     - A table read, a table write, a START or a BIST_START cut by a 100 ps
       fabric reset, with the reset stepped by 0.25 ns over the first two
       fabric cycles of the cut access and the core edges set at chosen
       phases of the fabric edges (coincident ones among them), at 0.833 ns
       and at 1 ns. An INFL_DATA read or write follows at the first, second
       or third edge after the window.
     - The new access gets OKAY with 6 to 10 wait states, or ERROR where the
       cut command started the core, returns the right word, advances
       INFL_ADDR by one, and a written word reads back. Table accesses
       outside the cuts take 6 to 7 wait states.
   * - ``bist_refused``, in ``+test=bist_fault``
     - A BIST that fails in one SRAM, then a BIST_START cut by a core reset of
       5 ps to 1 ns that falls 0.1 to 3 ns after the write's address phase,
       150 trials at each period, and a BIST_START refused with
       CORE_IN_RESET set.
     - ERROR, and BIST_DONE, BIST_FAIL and BIST_RESULT as the failing BIST
       left them.

On the release 1.4 copy ``reset_cmd`` failed 30 of 480 cut reads at 0.833 ns
(a read at the first edge after the window completed with OKAY after one
wait state with the old command's data) and 160 of 720 at 1 ns, where cut
writes also completed with OKAY and were lost, and the START and BIST_START
cuts failed too. ``bist_refused`` found BIST_DONE, BIST_FAIL and BIST_RESULT
cleared after the refused BIST_START. A copy with only the core_active
level of the change still failed the START and BIST_START cuts, because the
busy core acknowledged the next table access without acting on it. All
twelve runs pass on the patched copy at both periods.

Pass boundaries
---------------

Sign-off compares the power of the virus and the workload pass by pass, so
both runs print the boundaries of their first convolution as ``FIGURE`` lines
in nanoseconds of simulation time. Four of them are measured at the grid ports:

* ``pass_load_ns`` is the clk_core edge at which the first grid-in beat moves
* ``pass_x_ns`` is the edge at which the 4,096th grid-in beat moves
* ``pass_unload_ns`` is the edge at which the first grid-out beat moves
* ``pass_end_ns`` is the edge at which the 4,096th grid-out beat moves

The span from ``pass_x_ns`` to ``pass_unload_ns`` holds the seven passes and
the control cycles around them. The pass lengths are taken from the table
"Phases of one convolution" (*spinet-fft specification*, section Data flow),
66,112 cycles in all. The control cycles are spread evenly over the eight gaps
before, between and after the passes. The boundary of pass k (k = 1 for y to
k = 6 for inverse x) is then ``pass_x_ns`` plus k + 1 gaps plus the lengths of
the passes before it. The x window also holds the first gap because it starts
at the last grid-in beat. The run fails if the control cycles are negative or
more than 200. It also fails if gout_ready is low at any edge from the first
offered grid-out beat to the last one, because a stall would move
``pass_unload_ns``. Neither run stalls gout_ready.

.. list-table:: Pass boundaries on the RTL (ns)
   :header-rows: 1

   * - figure
     - virus
     - workload (workload_a)
   * - pass_load_ns
     - 65,140.500
     - 65,147.500
   * - pass_x_ns
     - 69,235.500
     - 69,242.500
   * - pass_y_ns
     - 77,513.250
     - 77,520.250
   * - pass_z_ns
     - 85,804.125
     - 85,811.125
   * - pass_fused_ns
     - 94,095.000
     - 94,102.000
   * - pass_inv_z_ns
     - 110,513.875
     - 110,520.875
   * - pass_inv_y_ns
     - 118,804.750
     - 118,811.750
   * - pass_inv_x_ns
     - 127,095.625
     - 127,102.625
   * - pass_unload_ns
     - 135,370.500
     - 135,377.500
   * - pass_end_ns
     - 139,465.500
     - 139,472.500

Both runs have 66,135 cycles between the last grid-in beat and the first
grid-out beat, which leaves 23 cycles of control and 2.875 cycles a gap. The
control cycles are not spread evenly in the design. In a run with probes on
the sequencer the x pass started 3 cycles after the last grid-in beat, each
later pass 1 cycle after the one before, and the first grid-out beat moved 6
cycles after the unload started. The derived boundaries therefore lie between
3 cycles before and 5 cycles after those of the sequencer, which is small
against passes of 8,000 cycles or more.

The check was seen to fail on three edited copies of the testbench. With the
fused pass at 16,392 + 64 cycles the control came out at -17 cycles, with the
fused pass at 16,192 + 24 it came out at 223 cycles, and with random grid-out
stalls in the virus run gout_ready was low at 2,047 edges. Each of these runs
ended in ``BENCH FAIL``.

BIST
----

A BIST is started with BIST_START and polled on STATUS until BIST_BUSY falls.
Each completed BIST must show BIST_DONE with BIST_FAIL and BIST_RESULT in the
same STATUS read in which BIST_BUSY falls, IRQ_STATUS.BIST_DONE set, and
ahb_irq high while it is enabled. A second BIST_START must clear BIST_DONE and
BIST_RESULT in the first read after it. Three more cases run in ``+test=bist``
and ``+test=bist_fault``:

* A core reset after a completed BIST. Afterwards STATUS must read
  RESTART_REQUIRED and BIST_DONE, with BIST_FAIL and BIST_RESULT as the BIST
  left them, BUSY and BIST_BUSY at 0, IRQ_STATUS at 0 and ahb_irq low. The
  next BIST_START must clear BIST_DONE and BIST_RESULT in the first read after
  it. That BIST must end with the same outcome and keep it through a second
  core reset, and a fabric reset must then clear STATUS and BIST_RESULT to 0.
* A core reset 5,000 cycles into a BIST. Afterwards STATUS must read
  RESTART_REQUIRED alone, with BIST_RESULT and IRQ_STATUS at 0 and ahb_irq
  low, as *spinet-fft interface* (section STATUS) requires of an abandoned
  BIST.
* A fabric reset 5,000 cycles into a BIST. STATUS must read BIST_BUSY alone
  after the reset window, and when the BIST ends BIST_DONE, BIST_RESULT and
  IRQ_STATUS.BIST_DONE are set while ahb_irq stays low until BIST_DONE is
  enabled again.

The second and third cases were seen to fail on copies of the RTL. The second
fails when the fabric's two core-in-reset terms are removed from the BIST end
and ``u_cdc.u_sync_bist_done`` is held at 1 (BIST_DONE and the interrupt
appear after the abandoned BIST). With only the core-in-reset terms removed it
passes, because BIST_DONE from the core still blocks the end. The third fails
when IRQ_STATUS.BIST_DONE is set only while it is enabled. The testbench
without these two cases passed both copies.

The core reset after a completed BIST was seen to fail on a copy of the RTL
in which the fabric clears its BIST_DONE and BIST_RESULT registers while it
sees CORE_IN_RESET. STATUS read 0x80 instead of 0x90 after both core resets in
``+test=bist``, and 0x80 instead of 0xB0 with BIST_RESULT 0 instead of 0x20 in
``+test=bist_fault``. The testbench before this case passed all eleven runs on
that copy. Three more copies failed both runs: one whose fabric reset keeps
the two registers, one that sets IRQ_STATUS.BIST_DONE when the core enters
reset, and one whose BIST_START does not clear the two registers.

The other reads after a core reset now check BIST_DONE and BIST_FAIL too. The
core reset in ``+test=ahb`` follows a completed BIST and must read BIST_DONE
with BIST_FAIL clear, and the runs with no completed BIST must read both at 0.
On the first copy above ``+test=ahb`` failed as well. A copy that sets
BIST_DONE when the core enters reset failed ``+test=bist``,
``+test=core_reset``, ``+test=fabric_reset`` and ``+test=handshake``.

Mutation survivors
------------------

Three mutants survived the sign-off mutation check. None of them can be seen
at a port, so no check can be added for them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - change
     - why no port shows it
   * - 3
     - ``u_seq.st_bist_done`` is set to 1 instead of the BIST's done when
       the sequencer leaves its BIST state.
     - The BIST raises done on the edge at which it drops busy, and the
       sequencer leaves the BIST state only after it has seen busy fall, so
       done is always 1 there.
   * - 12
     - ``u_cdc.u_sync_bist_done`` always gives 1 to the fabric.
     - The synchronized done only blocks a BIST end whose busy fell in a core
       reset. The core drops busy a cycle after its reset flop rises, and the
       reset is held for at least nine cycles, so the fabric's core-in-reset
       terms always block that end already.
   * - 97
     - ``u_seq.st_bist_fail`` follows the BIST's fail bits in every BIST
       cycle except the last, so it misses the final compare of the March.
     - The fabric takes the fail bits only at the end. The final read (r0 of
       word 2,047) adds nothing, because a stuck-at-1 bit fails the r0 of the
       second element and a stuck-at-0 bit the r1 of the third.

All eleven runs pass on copies of the RTL with each mutation. A separate sweep
placed core resets and fabric resets across the last 70 cycles of a BIST and
just after its end, ran BISTs back to back, and injected stuck-at faults at
words 0, 1,234 and 2,047 of banks and both table SRAMs, at core periods of 0.8,
1.0 and 1.3 ns. The AHB-Lite outputs and ahb_irq were identical to the
unmutated RTL at every fabric edge for all three mutants. Survivor 97 becomes
visible only with a fault that appears after the fourth read of a word, which
the SRAM model cannot inject.
