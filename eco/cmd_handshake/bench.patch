--- a/tb/spinet_fft_tb.sv
+++ b/tb/spinet_fft_tb.sv
@@ -22,6 +22,14 @@
   localparam int SAT_MARGIN = 16;        // core cycles from a clamp to SAT_PASSES, beyond the pass's end
   localparam int SAT_READ_CYCLES = 1024; // core cycles between SAT_PASSES reads during a convolution
   localparam real FAST_PERIOD = 0.833;   // core period of the 1.2 GHz grade
+  localparam real FABRIC_PULSE = 0.1;    // short fabric reset that cuts a command
+  localparam int COMMAND_WAITS_MIN = 6;  // clk_fabric wait states of a command
+  localparam int COMMAND_WAITS_MAX = 8;
+  localparam int BEHIND_WAITS_MAX = 10;  // within three cycles of another command's completion
+  localparam int CUT_READ = 0;           // accesses that a fabric reset cuts
+  localparam int CUT_WRITE = 1;
+  localparam int CUT_START = 2;
+  localparam int CUT_BIST = 3;
 
   localparam logic [11:0] ID_ADDR          = 12'h000;
   localparam logic [11:0] CTRL_ADDR        = 12'h004;
@@ -246,6 +254,15 @@
   logic [31:0] known_table [TABLE_WORDS];
   logic [31:0] written_word [TABLE_WORDS];
   bit maybe_written [TABLE_WORDS];
+  real core_delay = 0.0;           // added once to the next half cycle of clk_core
+
+  // SWEEPS
+  int sweep_trials = 0;
+  int sweep_failed = 0;            // trials with at least one failed check
+  int sweep_waits_min = 0;         // wait states of the first access after the window
+  int sweep_waits_max = 0;
+  int normal_waits_min = 0;        // wait states of table accesses outside the sweeps' cuts
+  int normal_waits_max = 0;
 
   // SEQUENCES
   // Static class methods are compiled once, where module tasks would be inlined at every call
@@ -1579,6 +1596,21 @@
       return -1;
     endfunction
 
+    // Index of the SRAM that +sram_fault names, -1 after a failure when the plusarg is missing or names none
+    static function automatic int fault_sram(input string run, output string name);
+      string fault;
+      int index;
+      name = "";
+      if (!$value$plusargs("sram_fault=%s", fault)) begin
+        fail($sformatf("the %s run needs +sram_fault=NAME:ADDR:BIT:VALUE", run));
+        return -1;
+      end
+      for (int i = 0; i < fault.len() && fault.getc(i) != ":"; i++) name = {name, string'(fault.getc(i))};
+      index = sram_index(name);
+      check(index >= 0, $sformatf("+sram_fault names %s, not one of bank0 to bank7, infl0 or infl1", name));
+      return index;
+    endfunction
+
     static task automatic run_bist(int expected_result, string what);
       logic [31:0] status;
       bit error;
@@ -1623,7 +1655,6 @@
     endtask
 
     static task automatic test_bist(bit with_fault);
-      string fault;
       string name;
       int index = -1;
       int expected = 0;
@@ -1632,14 +1663,7 @@
       int waits;
       if (with_fault) begin
         begin_group("fault plusarg");
-        if (!$value$plusargs("sram_fault=%s", fault)) begin
-          fail("the bist_fault run needs +sram_fault=NAME:ADDR:BIT:VALUE");
-        end else begin
-          name = "";
-          for (int i = 0; i < fault.len() && fault.getc(i) != ":"; i++) name = {name, string'(fault.getc(i))};
-          index = sram_index(name);
-          check(index >= 0, $sformatf("+sram_fault names %s, not one of bank0 to bank7, infl0 or infl1", name));
-        end
+        index = fault_sram("bist_fault", name);
         end_group();
         if (index < 0) return;
         expected = 1 << index;
@@ -2144,6 +2168,337 @@
       end_group();
     endtask
 
+    // TEST: COMMANDS CUT BY A FABRIC RESET
+    // A short fabric reset cuts a table access or a command in its first two fabric cycles. An INFL_DATA read or
+    // write follows at one of the three edges after the reset window and must be served as any other: the
+    // command's wait states, the word at INFL_ADDR and an advance of one. Each trial places the core's edges at
+    // a chosen phase of the fabric's, so that a sweep is repeatable and reaches edges that coincide.
+    static function automatic string cut_name(int kind);
+      case (kind)
+        CUT_READ: return "table read";
+        CUT_WRITE: return "table write";
+        CUT_START: return "START";
+        default: return "BIST_START";
+      endcase
+    endfunction
+
+    static task automatic set_core_period(real period);
+      if (core_period != period) begin
+        @(core_tick);
+        core_period = period;
+      end
+      core_cycles(8);
+      $display("INFO core period %0.3f ns from %0.1f ns on", core_period, $realtime);
+    endtask
+
+    // Stretches one half cycle of clk_core so that its rising edges fall phase ns after the fabric edge at time
+    // at. The period is measured, because the simulator rounds each half cycle to its 1 ps precision.
+    static task automatic place_core_edges(input realtime at, input real phase, output real period);
+      realtime last;
+      real shift;
+      @(posedge clk_core);
+      last = $realtime;
+      @(posedge clk_core);
+      period = $realtime - last;
+      shift = at + phase - ($realtime + period);
+      shift -= period * $floor(shift / period);
+      core_delay = shift;
+    endtask
+
+    static function automatic real phase_error(realtime at, real phase, real period);
+      real error = core_edge_time - at - phase;
+      return error - period * $floor(error / period + 0.5);
+    endfunction
+
+    static task automatic fabric_pulse_at(realtime fall, real width);
+      wait_until(fall);
+      fabric_fall_time = $realtime;
+      set_fabric_pin(1'b0);
+      #(width);
+      set_fabric_pin(1'b1);
+    endtask
+
+    // An INFL_DATA access outside the cuts, which must take a command's wait states
+    static task automatic table_access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata, input string what);
+      bit error;
+      int waits;
+      string access = "read";
+      if (write) access = "write";
+      xfer(INFL_DATA_ADDR, write, wdata, 3'd2, error, rdata, waits);
+      check(!error && waits >= COMMAND_WAITS_MIN && waits <= COMMAND_WAITS_MAX,
+            $sformatf("%s: INFL_DATA %s: ERROR %0d after %0d wait states, expected OKAY after %0d to %0d", what,
+                      access, error, waits, COMMAND_WAITS_MIN, COMMAND_WAITS_MAX));
+      if (waits < normal_waits_min) normal_waits_min = waits;
+      if (waits > normal_waits_max) normal_waits_max = waits;
+    endtask
+
+    static task automatic cut_trial(int kind, real offset, real phase, int lag, bit next_write);
+      logic [31:0] word0 = fab_random();
+      logic [31:0] word7 = word0 ^ 32'h5555_AAAA;
+      logic [31:0] cut_word = ~word7;
+      logic [31:0] next_word = ~word0;
+      logic [31:0] expected0;
+      logic [31:0] data;
+      logic [31:0] status;
+      logic [11:0] cut_addr = kind <= CUT_WRITE ? INFL_DATA_ADDR : CTRL_ADDR;
+      logic [31:0] cut_data = kind == CUT_WRITE ? cut_word : (kind == CUT_START ? CMD_START : CMD_BIST_START);
+      int failures = total_failures;
+      int conv = -1;
+      int cut;
+      int next;
+      int address_read;
+      int waits;
+      longint target;
+      realtime address_time;
+      real period;
+      real placement;
+      bit busy;
+      string access = "read";
+      string what;
+
+      if (next_write) access = "write";
+      what = $sformatf("%s cut %0.3f ns after its address phase, core edges %0.3f ns after the fabric's, INFL_DATA %s at edge %0d after the window",
+                       cut_name(kind), offset, phase, access, lag);
+
+      // known words, and core read data that differs from word 0
+      if (kind == CUT_START) begin
+        word0 = table_word[0][0];
+        next_word = ~word0;
+        write_reg(INFL_ADDR_ADDR, 7);
+        table_access(1'b1, next_word, data, what);
+        write_reg(INFL_ADDR_ADDR, 7);
+        table_access(1'b0, '0, data, what);
+        load_table(0);
+        conv = queue_conv(0);
+        gin_open++;
+      end else begin
+        write_reg(INFL_ADDR_ADDR, 0);
+        table_access(1'b1, word0, data, what);
+        write_reg(INFL_ADDR_ADDR, 7);
+        table_access(1'b1, word7, data, what);
+        write_reg(INFL_ADDR_ADDR, 7);
+        if (kind != CUT_READ) begin
+          table_access(1'b0, '0, data, what);
+          check(data === word7, $sformatf("%s: table word 7 reads 0x%08h before the cut, expected 0x%08h", what, data, word7));
+          write_reg(INFL_ADDR_ADDR, 7);
+        end
+      end
+
+      // cut and the access after the window
+      target = fab_edges + 4;
+      cut = ahb_push(cut_addr, kind != CUT_READ, cut_data, 3'd2, 1'b0, 1'b1, 1'b0, 0, target);
+      address_time = fab_edge_time + (target - fab_edges) * FAB_PERIOD;
+      place_core_edges(address_time, phase, period);
+      fabric_pulse_at(address_time + offset, FABRIC_PULSE);
+      placement = phase_error(address_time, phase, period);
+      check(placement > -0.002 && placement < 0.002, $sformatf("%s: core edges %0.3f ns off their planned phase", what, placement));
+      next = ahb_push(INFL_DATA_ADDR, next_write, next_word, 3'd2, 1'b1, 1'b1, 1'b0, 0, fab_rise_edge + 4 + lag);
+      address_read = ahb_push(INFL_ADDR_ADDR, 1'b0, '0, 3'd2, 1'b1);
+      ahb_wait(cut);
+      ahb_wait(next);
+      ahb_wait(address_read);
+      read_status(status);
+      busy = status[ST_BUSY] || status[ST_BIST_BUSY] || (conv >= 0 && conv_first_edge[conv] >= 0);
+
+      check(xq_accept_edge[cut] == target, $sformatf("%s: cut-off access not sampled at the planned edge", what));
+      check(xq_err[cut], $sformatf("%s: the cut-off access got OKAY, expected ERROR", what));
+      check(xq_accept_edge[next] == fab_rise_edge + 4 + lag,
+            $sformatf("%s: sampled at edge %0d after the fabric reset rose", what, xq_accept_edge[next] - fab_rise_edge));
+      waits = xq_waits[next];
+      expected0 = word0;
+      if (xq_err[next]) begin
+        check(busy, $sformatf("%s: got ERROR after %0d wait states with the core idle", what, waits));
+        check(xq_rdata[address_read] == 0,
+              $sformatf("%s: refused, INFL_ADDR reads %0d after it, expected 0", what, xq_rdata[address_read]));
+      end else begin
+        if (waits < sweep_waits_min) sweep_waits_min = waits;
+        if (waits > sweep_waits_max) sweep_waits_max = waits;
+        check(!busy, $sformatf("%s: OKAY after %0d wait states while the core ran the cut-off command (%s)", what, waits,
+                               status_text(status)));
+        // The access comes within three cycles of the cut one's ERROR and may wait for the cut handshake to
+        // return to zero, so it is allowed the ten wait states of an access behind another command.
+        check(waits >= COMMAND_WAITS_MIN && waits <= BEHIND_WAITS_MAX,
+              $sformatf("%s: OKAY after %0d wait states, expected %0d to %0d", what, waits, COMMAND_WAITS_MIN, BEHIND_WAITS_MAX));
+        if (!next_write)
+          check(xq_rdata[next] === word0, $sformatf("%s: reads 0x%08h, expected word 0, 0x%08h", what, xq_rdata[next], word0));
+        check(xq_rdata[address_read] == 1,
+              $sformatf("%s: INFL_ADDR reads %0d after it, expected 1", what, xq_rdata[address_read]));
+        if (next_write) expected0 = next_word;
+      end
+
+      // a command that the core took is ended by a core reset, which keeps the table
+      if (busy) begin
+        core_reset_long(3);
+        wait_core_ready({what, ": after the core reset"});
+        write_reg(CTRL_ADDR, CMD_STREAM_RESTART);
+      end
+      if (conv >= 0 && !busy) begin
+        gin_open--;
+        drop_conv(conv);
+      end
+
+      // read-back; a BIST that ran leaves no known word
+      if (!(busy && kind == CUT_BIST)) begin
+        write_reg(INFL_ADDR_ADDR, 0);
+        table_access(1'b0, '0, data, what);
+        check(data === expected0, $sformatf("%s: table word 0 reads 0x%08h afterwards, expected 0x%08h", what, data, expected0));
+        if (kind == CUT_WRITE) begin
+          write_reg(INFL_ADDR_ADDR, 7);
+          table_access(1'b0, '0, data, what);
+          check(data === word7 || data === cut_word,
+                $sformatf("%s: table word 7 reads 0x%08h afterwards, expected 0x%08h or 0x%08h", what, data, word7, cut_word));
+        end
+      end
+      sweep_trials++;
+      if (total_failures != failures) sweep_failed++;
+    endtask
+
+    static task automatic cut_sweep(int kind, real offsets [$], real phases [$], int lags = 3);
+      begin_group($sformatf("%s cut by a fabric reset at %0.3f ns", cut_name(kind), core_period));
+      sweep_trials = 0;
+      sweep_failed = 0;
+      sweep_waits_min = HANG_CYCLES;
+      sweep_waits_max = -1;
+      foreach (phases[p])
+        foreach (offsets[o])
+          for (int lag = 1; lag <= lags; lag++)
+            for (int next_write = 0; next_write < 2; next_write++)
+              cut_trial(kind, offsets[o], phases[p], lag, next_write);
+      if (sweep_waits_max < 0)
+        $display("INFO %s: %0d trials, %0d failed, no access after the window got OKAY",
+                 group_name, sweep_trials, sweep_failed);
+      else
+        $display("INFO %s: %0d trials, %0d failed, %0d to %0d wait states for an access after the window that got OKAY",
+                 group_name, sweep_trials, sweep_failed, sweep_waits_min, sweep_waits_max);
+      end_group();
+    endtask
+
+    static task automatic test_reset_cmd();
+      real grade_period = core_period;
+      real periods [2] = '{FAST_PERIOD, 1.0};
+      real offsets [$];
+      real phases [$];
+      real coarse [$];
+
+      begin_group("cut command vectors");
+      if (!load_case(0, "workload_a")) begin
+        end_group();
+        return;
+      end
+      end_group();
+
+      normal_waits_min = HANG_CYCLES;
+      normal_waits_max = -1;
+      // reset times over the cut access's first two fabric cycles, clear of the fabric edges
+      for (int step = 0; step < 20; step++) offsets.push_back(0.03 + 0.25 * step);
+      for (int step = 0; step < 10; step++) coarse.push_back(0.03 + 0.5 * step);
+      foreach (periods[i]) begin
+        set_core_period(periods[i]);
+        // at 1 ns, 0 and 0.5 put every second fabric edge on a core edge, and 0.001 and 0.501 just after one
+        if (i == 0) phases = '{0.0, 0.208, 0.416, 0.624};
+        else phases = '{0.0, 0.001, 0.25, 0.5, 0.501, 0.999};
+        cut_sweep(CUT_READ, offsets, phases);
+        cut_sweep(CUT_WRITE, offsets, phases);
+        cut_sweep(CUT_BIST, coarse, '{phases[0], phases[2]});
+        // each START needs a table load, so two reset times only, in the first and in the second cycle
+        cut_sweep(CUT_START, '{1.28, 3.78}, '{phases[1]}, 1);
+      end
+      set_core_period(grade_period);
+      $display("INFO table accesses outside the cuts took %0d to %0d wait states", normal_waits_min, normal_waits_max);
+    endtask
+
+    // TEST: BIST_START CUT BY A CORE RESET
+    // A BIST with a stuck bit completes. Each trial then writes BIST_START and pulses rst_core_n before the
+    // request can reach the core: the write gets ERROR, and a write that gets ERROR changes nothing, so
+    // BIST_DONE, BIST_FAIL and BIST_RESULT keep the completed BIST's outcome.
+    static task automatic bist_cut_trial(input real fall, input real width, input int expected, output bit lost);
+      logic [31:0] status;
+      logic [31:0] result;
+      int failures = total_failures;
+      longint target = fab_edges + 3;
+      int command_id = ahb_push(CTRL_ADDR, 1'b1, CMD_BIST_START, 3'd2, 1'b0, 1'b1, 1'b0, 0, target);
+      realtime address_time = fab_edge_time + (target - fab_edges) * FAB_PERIOD;
+      string what = $sformatf("BIST_START with rst_core_n low for %0.3f ns from %0.3f ns after its address phase", width, fall);
+      core_reset_at(address_time + fall, width);
+      ahb_wait(command_id);
+      check(xq_accept_edge[command_id] == target, $sformatf("%s: not sampled at the planned edge", what));
+      check(xq_err[command_id], $sformatf("%s: OKAY after %0d wait states, expected ERROR", what, xq_waits[command_id]));
+      if (xq_waits[command_id] < sweep_waits_min) sweep_waits_min = xq_waits[command_id];
+      if (xq_waits[command_id] > sweep_waits_max) sweep_waits_max = xq_waits[command_id];
+      wait_core_ready({what, ": after the core reset"});
+      read_status(status);
+      read_reg(BIST_RESULT_ADDR, result);
+      check((status[7:0] & 8'hF7) == 8'hB0,
+            $sformatf("%s: %s, expected BIST_DONE, BIST_FAIL and RESTART_REQUIRED alone", what, status_text(status)));
+      check(result == expected, $sformatf("%s: BIST_RESULT 0x%03h, expected 0x%03h", what, result, expected));
+      expect_reg(IRQ_STATUS_ADDR, 0, '1, {what, ": "});
+      lost = !status[ST_BIST_DONE] || result != expected;
+      sweep_trials++;
+      if (total_failures != failures) sweep_failed++;
+    endtask
+
+    static task automatic test_bist_refused();
+      real grade_period = core_period;
+      real periods [2] = '{FAST_PERIOD, 1.0};
+      real widths [5] = '{0.005, 0.1, 0.4, 0.7, 1.0};
+      string name;
+      int index;
+      int expected;
+      int restores;
+      bit lost;
+      bit error;
+      int waits;
+      logic [31:0] status;
+
+      begin_group("stuck bit for the refused BIST_START");
+      index = fault_sram(test_name, name);
+      end_group();
+      if (index < 0) return;
+      expected = 1 << index;
+
+      begin_group($sformatf("BIST with %s stuck before the refused BIST_START", name));
+      write_reg(IRQ_ENABLE_ADDR, 32'h2);
+      run_bist(expected, "completed BIST");
+      end_group();
+
+      begin_group("BIST_START refused with CORE_IN_RESET set");
+      wait_until(next_core_edge() + 0.4 * core_period);
+      set_core_pin(1'b0);
+      wait_status(ST_CORE_IN_RESET, 1'b1, 40, "core reset before a BIST_START", status);
+      command(CMD_BIST_START, error, waits);
+      check(error && waits == 1, $sformatf("BIST_START with CORE_IN_RESET set: ERROR %0d after %0d wait states, expected ERROR after one",
+                                           error, waits));
+      core_cycles(2);
+      set_core_pin(1'b1);
+      wait_core_ready("after a BIST_START refused in a core reset");
+      expect_status(8'hB0, 8'hF7, "after a BIST_START refused in a core reset");
+      expect_reg(BIST_RESULT_ADDR, expected, '1, "after a BIST_START refused in a core reset, ");
+      end_group();
+
+      // A lost outcome takes a new BIST before the next trial, so a design that loses it every time stops the sweep
+      foreach (periods[i]) begin
+        set_core_period(periods[i]);
+        begin_group($sformatf("BIST_START cut by a core reset at %0.3f ns", core_period));
+        sweep_trials = 0;
+        sweep_failed = 0;
+        sweep_waits_min = HANG_CYCLES;
+        sweep_waits_max = -1;
+        restores = 0;
+        foreach (widths[w]) begin
+          for (int step = 1; step <= 30 && restores <= 3; step++) begin
+            bist_cut_trial(0.1 * step, widths[w], expected, lost);
+            if (lost) restores++;
+            if (lost && restores <= 3) run_bist(expected, "BIST that restores the outcome");
+          end
+        end
+        if (restores > 3) fail("sweep stopped after four trials that lost the completed BIST's outcome");
+        $display("INFO %s: %0d trials, %0d failed, ERROR after %0d to %0d wait states", group_name, sweep_trials,
+                 sweep_failed, sweep_waits_min, sweep_waits_max);
+        end_group();
+      end
+      set_core_period(grade_period);
+    endtask
+
     // TEST: SATURATION BY PASS
     // A pass's clamps cannot reach SAT_PASSES before the pass begins, no earlier than the sum of the
     // passes before it after the last grid-in beat. They have crossed once the pass has ended, by the sum
@@ -2647,11 +3002,14 @@
       case (test_name)
         "ahb": watchdog_ns = 100.0e3;
         "bist": watchdog_ns = 140.0e3;
-        "bist_fault": watchdog_ns = 180.0e3;
+        "bist_fault": watchdog_ns = 400.0e3;
         "virus": watchdog_ns = 350.0e3;
         "workload", "stalls": watchdog_ns = 500.0e3;
-        "table", "fabric_reset": watchdog_ns = 700.0e3;
+        "table": watchdog_ns = 700.0e3;
+        "fabric_reset": watchdog_ns = 2.8e6;
         "core_reset": watchdog_ns = 900.0e3;
+        "reset_cmd": watchdog_ns = 2.0e6;
+        "bist_refused": watchdog_ns = 300.0e3;
         "scaling": watchdog_ns = 1.3e6;
         "sat_passes": watchdog_ns = 2.6e6;
         default: watchdog_ns = 1.4e6;
@@ -2674,11 +3032,21 @@
         "ahb": test_ahb();
         "table": test_table();
         "bist": test_bist(1'b0);
-        "bist_fault": test_bist(1'b1);
+        // design.json may list twelve runs at most, so the listed bist_fault and fabric_reset runs also
+        // carry the sweeps of the bist_refused and reset_cmd runs
+        "bist_fault": begin
+          test_bist(1'b1);
+          test_bist_refused();
+        end
         "core_reset": test_core_reset();
-        "fabric_reset": test_fabric_reset();
+        "fabric_reset": begin
+          test_fabric_reset();
+          test_reset_cmd();
+        end
         "handshake": test_handshake();
         "sat_passes": test_sat_passes();
+        "reset_cmd": test_reset_cmd();
+        "bist_refused": test_bist_refused();
         default: fail($sformatf("unknown +test=%s", test_name));
       endcase
       core_cycles(20);
@@ -2689,8 +3057,14 @@
 
   // PROCESSES
   initial begin
+    real half;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
-    forever #(core_period / 2.0) clk_core = ~clk_core;
+    forever begin
+      half = core_period / 2.0 + core_delay;
+      core_delay = 0.0;
+      #(half);
+      clk_core = ~clk_core;
+    end
   end
 
   // A stop ends on a falling edge, and the edges after it keep their phase.
