--- a/tb/README.rst
+++ b/tb/README.rst
@@ -144,6 +144,100 @@
 All twelve runs take about 3 s together in Verilator, and a build takes
 about 15 s on two threads.
 
+Receive clip runs
+-----------------
+
+Release 1.1 adds the sticky flags STATUS.RX_CLIP0 and RX_CLIP1. Their runs
+are chained to four of the twelve runs, because sign-off takes no more: with
+``+rx_clip=NAME`` the bench plays the case and judges it as usual, then takes
+the ports over, pulses rst_n and drives a directed run of its own. One verdict
+covers both, and the log says where the case ended and the clip run began.
+
+The clip runs give a receive strobe every 6 cycles, apart from a short span
+before the sweep after BIST, and no transmit strobe, so every estimate stays
+zero and each out_strobe must carry its receive sample, sign-extended to 14
+bits. Quiet samples lie within -2047 to 2046. In every cycle without a
+strobe, all four receive inputs are at -2048 or 2047, which must set
+nothing. STATUS reads and writes are placed to the cycle by the sample edge
+of the interface specification (section APB, Access timing), which the bench
+works out from its own clocks, so they hold only at the default clk period.
+A flag is shown set exactly at E0+1 by two reads on two full-scale samples,
+one with its sample edge at E0 that must read it clear and one at E0+1 that
+must read it set.
+
+========================================  ==================================================================
+Plusargs                                  Clip run
+========================================  ==================================================================
+``+test=strobe_errors +rx_clip=levels``   Full scale on each branch, I and Q, at -2048 and 2047, with the
+                                          canceller off and then on, each read at E0 and E0+1, the other
+                                          flag set beforehand in half of them and left as it was. Samples at
+                                          2046 and -2047 on all four inputs. Full scale on an early rx
+                                          strobe on each branch, read at E0 and E0+1.
+``+test=apb_map +rx_clip=clear``          STATUS writes that clear a flag set at S-1, S and S+1 of their
+                                          sample edge S, writing the flag alone and both flags, then the
+                                          same race for RX_ERR.
+``+test=resets +rx_clip=resets``          rst_n with both flags set and full scale on every strobe while it
+                                          is low and at R, the first edge after it rises. Then one rst_n
+                                          pulse for each STATUS read placed after the sweep, with one flag
+                                          set beforehand, full scale on both branches while rst_n is low
+                                          and at R, and full scale on the other branch at R+2, inside the
+                                          sweep, or on the first strobe after it. Two STATUS writes at F+1.
+                                          presetn alone, twice, with full scale on the sample side during
+                                          the second.
+``+test=bist +rx_clip=bist``              A flag set before BIST and kept through it, full scale during BUSY
+                                          read at E0 and E0+1, and full scale in the sweep after BIST. Then
+                                          one BIST run for each STATUS read placed after the sweep, and one
+                                          for a STATUS write.
+========================================  ==================================================================
+
+The specification does not give the edge at which an early strobe sets
+RX_ERR. The clear run finds it first, from seven reads placed 0 to 6 edges
+after an early strobe, and then places the race against that edge. It also
+fails if RX_ERR reads clear after it has once read set.
+
+The end of the sweep after rst_n is found in the same way. The resets run
+puts a strobe on every edge from the rise of rst_n, and the first one that
+gives an out_strobe, at F, is the first edge outside the sweep. The sweep's
+last cycle therefore ends at F. After BIST, F is B+2,844.
+
+The bus side refuses every access until it has seen the sweep end, up to
+20 clk cycles after the sweep's last cycle. Both runs place a STATUS read
+at F, which must end with PSLVERR, and then a read at each edge from F+1
+on, each after its own rst_n pulse or BIST run, until one ends OKAY. That
+read must have its sample edge at F+20 at the latest and must return the
+whole STATUS word that the specification gives at that edge. Every read
+before it must end with PSLVERR, and a read after each of them must show
+that nothing changed. A STATUS write of 1s placed at the first edge after
+F that can be reached must also end with PSLVERR and leave the flags set.
+The scan stops at the first read taken, and each edge is tried at one pclk
+phase only, so a later read can still be refused at another phase.
+
+After rst_n every edge can be reached. After BIST, the BIST start and the
+read both keep to the pclk grid, so at the default clk period F+1, F+3,
+F+6, F+9, F+12, F+17 and F+20 cannot be reached and are skipped.
+
+The bist run drops every rx strobe that would fall on edges B+2,582 to
+B+2,588 of one of its BIST runs and drives full scale on all four inputs
+there instead. Two findings of the design review make that span unsafe. By
+finding B-2 (the crossbar clears its error register while the sweep after
+BIST runs), err falls to zero at B+2,590, the third cycle of the sweep. A
+strobe sampled at B+2,582 or later has its frame_slot at most 6 cycles
+before that, so err would change inside the strobe's slot and the error
+check of the bound partition monitor (err must hold for a slot from E2)
+would fail. By finding B-3, a strobe that falls due in the sweep's first
+cycle, B+2,588, may still be flagged as missing, and the frozen cases keep
+strobes off that cycle for this reason. The one strobe that falls due in the
+span and is dropped is a strobe error, so every read after the sweep expects
+RX_ERR set with both flags, and the first read taken must return exactly
+0x61. No check of the run needs a strobe in the span, because the BUSY reads
+come early in BUSY and the full-scale strobe of the sweep comes at least 20
+cycles into it.
+
+All four clip runs pass on the patched RTL of release 1.1, and they also
+pass when you build the bench with the bound monitors
+(``make bench-rx-clip``). After rst_n the first read taken is at F+12, and
+after BIST at F+13, the first edge after F+11 that a read can reach there.
+
 Checks
 ------
 
--- a/tb/ics_top_tb.sv
+++ b/tb/ics_top_tb.sv
@@ -212,6 +212,10 @@
   logic seen_error = 1'b0;
   bit reset_answer_owed = 1'b0;
 
+  // Receive clip run chained after the case
+  string clip_run = "";
+  bit clip_phase = 1'b0;
+
   // Verdict
   function automatic void fail(input string reason, input bit mismatch = 1'b0);
     if (finished)
@@ -603,7 +607,7 @@
 
   // Sample clock checks and drive, half a cycle from the edges
   always @(negedge clk) begin
-    if (loaded) begin
+    if (loaded && !clip_phase) begin
       // Judge nothing before the start-up reset
       if (cycle > -(ORIGIN_CYCLES + RESET_CYCLES + 1))
         check_outputs();
@@ -639,6 +643,14 @@
       if (span != SLOT * (out_count - 1))
         fail($sformatf("%0d out_strobes over %0d cycles, not one every %0d cycles", out_count, span, SLOT));
     end
+
+    // Hand the ports to a receive clip run, which gives the verdict of both
+    if (clip_run != "") begin
+      $display("cycle %0d: case %s ends with %0d failures, receive clip run %s follows", cycle, test_name, failures,
+               clip_run);
+      clip_phase = 1'b1;
+      return;
+    end
     finish_run();
   endfunction
 
@@ -768,7 +780,7 @@
 
   // Note an access that rst_n catches at a pclk edge, which the slave must answer at that edge
   always @(posedge pclk)
-    if (loaded)
+    if (loaded && !clip_phase)
       reset_answer_owed = presetn && !rst_n && (state == SETUP || (state == ACCESS && !completing));
 
   function automatic void check_reset_answer();
@@ -783,7 +795,7 @@
   always @(negedge pclk) begin
     bit fell;
 
-    if (loaded) begin
+    if (loaded && !clip_phase) begin
       bus_edges++;
       drive_bus_reset(fell);
       if (presetn)
@@ -818,4 +830,785 @@
     end
   end
 
+  // Receive clip runs
+
+  // Registers and bits
+  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
+  localparam logic [11:0] BIST_ADDRESS = 12'h028;
+  localparam logic [31:0] RX_ERR = 32'h01;
+  localparam logic [31:0] PENDING = 32'h08;
+  localparam logic [31:0] BIST_BUSY = 32'h10;
+  localparam logic [31:0] CLIP0 = 32'h20;
+  localparam logic [31:0] CLIP1 = 32'h40;
+  localparam logic [31:0] CLIPS = CLIP0 | CLIP1;
+  localparam logic [31:0] STICKY = 32'h67;
+  localparam logic [11:0] LOW = 12'h800;
+  localparam logic [11:0] HIGH = 12'h7FF;
+  localparam logic [11:0] NEAR_LOW = 12'h801;
+  localparam logic [11:0] NEAR_HIGH = 12'h7FE;
+
+  // Clock edges in ps
+  localparam int ORIGIN_EDGES = ORIGIN_CYCLES + RESET_CYCLES + POWER_CYCLES;
+  localparam longint PCLK_RISE_PS = 3100;
+  localparam longint PCLK_PERIOD_PS = 20000;
+  localparam longint MARGIN_PS = 300;
+  localparam int SAMPLE_EDGES = 3;
+  localparam int GAP_CYCLES = 40;
+  localparam int CLIP_WATCHDOG = 200000;
+  localparam int BIST_CYCLES = 2587;
+  localparam int BIST_SWEEP = 256;
+  localparam int SWEEP_LAG = 20;
+
+  int clip_start = 0;
+  longint clk_period_ps = 0;
+  longint clk_rise_ps = 0;
+
+  // Clip run stream
+  bit stream_on = 1'b0;
+  int stream_next = 0;
+  int early_edge = -1;
+  logic [47:0] chosen [int];
+  logic [1:0] flood = 2'b00;
+  bit dense = 1'b0;
+  logic [48:0] driven [0:7];
+  bit compared [0:7];
+  int unspecified_left = 0;
+  int first_out_edge = -1;
+  int clip_outputs = 0;
+  int drop_from = -1;
+  int drop_to = -1;
+
+  // Round to the nearest falling pclk edge, because reals of this size lose the last ps
+  function automatic longint now_ps();
+    return PCLK_RISE_PS + PCLK_PERIOD_PS / 2 + PCLK_PERIOD_PS * longint'(($realtime * 1000.0 - real'(PCLK_RISE_PS)
+           - real'(PCLK_PERIOD_PS / 2)) / real'(PCLK_PERIOD_PS));
+  endfunction
+
+  function automatic int residue(input int edge_cycle);
+    return ((edge_cycle - stream_next) % SLOT + SLOT) % SLOT;
+  endfunction
+
+  function automatic logic [11:0] quiet_value();
+    return 12'(int'($urandom_range(4093)) - 2047);
+  endfunction
+
+  function automatic logic [47:0] quiet_sample();
+    return {quiet_value(), quiet_value(), quiet_value(), quiet_value()};
+  endfunction
+
+  function automatic logic [11:0] full_value();
+    return $urandom_range(1) ? HIGH : LOW;
+  endfunction
+
+  // Set one part of one branch in a quiet sample
+  function automatic logic [47:0] sample_with(input int branch, input int part, input logic [11:0] value);
+    logic [47:0] sample;
+    sample = quiet_sample();
+    sample[47 - 24 * branch - 12 * part -: 12] = value;
+    return sample;
+  endfunction
+
+  function automatic logic [47:0] branch_full(input int branch);
+    return sample_with(branch, $urandom_range(1), full_value());
+  endfunction
+
+  function automatic string flag_name(input int branch);
+    return branch ? "RX_CLIP1" : "RX_CLIP0";
+  endfunction
+
+  function automatic int first_strobe_from(input int edge_cycle);
+    return edge_cycle + (SLOT - residue(edge_cycle)) % SLOT;
+  endfunction
+
+  // Check out* against the sample three edges back
+  function automatic void check_clip_outputs();
+    logic [48:0] entry;
+    logic [55:0] want;
+    int slot;
+
+    if (rst_n !== 1'b1 || out_strobe !== 1'b1)
+      return;
+    slot = (cycle - LATENCY) & 7;
+    entry = driven[slot];
+    if (first_out_edge < 0)
+      first_out_edge = cycle;
+    clip_outputs++;
+    want = {{2{entry[47]}}, entry[47:36], {2{entry[35]}}, entry[35:24], {2{entry[23]}}, entry[23:12],
+            {2{entry[11]}}, entry[11:0]};
+    if (!entry[48])
+      fail($sformatf("out_strobe with no receive strobe %0d cycles before", LATENCY));
+    else if (compared[slot] && {out0_i, out0_q, out1_i, out1_q} !== want)
+      fail($sformatf("with zero estimates, expected %s, seen %s", sample_text(want),
+                     sample_text({out0_i, out0_q, out1_i, out1_q})));
+  endfunction
+
+  function automatic void drive_clip_stream();
+    logic strobe;
+    logic [47:0] sample;
+    int next;
+
+    next = cycle + 1;
+    strobe = 1'b0;
+    sample = {full_value(), full_value(), full_value(), full_value()};
+    if (stream_on)
+      while (stream_next < next)
+        stream_next += SLOT;
+
+    // Move the stream to the phase of an early strobe
+    if (next == early_edge || dense || (stream_on && next == stream_next)) begin
+      strobe = 1'b1;
+      if (chosen.exists(next)) begin
+        sample = chosen[next];
+        chosen.delete(next);
+      end else begin
+        sample = quiet_sample();
+        if (flood[0])
+          sample[47:24] = {full_value(), full_value()};
+        if (flood[1])
+          sample[23:0] = {full_value(), full_value()};
+      end
+      if (next == early_edge) begin
+        stream_next = next + SLOT;
+        unspecified_left = 2;
+      end else if (stream_on && next == stream_next) begin
+        stream_next += SLOT;
+      end
+    end
+
+    // Drop strobes on the edges that keep_sweep_clear names, with full scale in their place
+    if (strobe && next >= drop_from && next <= drop_to) begin
+      strobe = 1'b0;
+      sample = {full_value(), full_value(), full_value(), full_value()};
+    end
+    rx_strobe = strobe;
+    tx_strobe = 1'b0;
+    {rx0_i, rx0_q, rx1_i, rx1_q} = sample;
+    {tx0_i, tx0_q, tx1_i, tx1_q} = {$urandom, $urandom};
+
+    // Skip the early sample and the next, whose values are open
+    driven[next & 7] = {strobe, sample};
+    compared[next & 7] = strobe && !dense && unspecified_left == 0;
+    if (strobe && unspecified_left > 0)
+      unspecified_left--;
+  endfunction
+
+  always @(negedge clk)
+    if (clip_phase && !finished) begin
+      check_clip_outputs();
+      drive_clip_stream();
+      if (cycle > clip_start + CLIP_WATCHDOG)
+        abort_run($sformatf("watchdog: receive clip run %s has not ended in %0d cycles", clip_run, CLIP_WATCHDOG));
+    end
+
+  // Find the sample edge of an access that starts at setup_time
+  function automatic int sample_edge_of(input longint setup_time, output bit clear);
+    longint phase;
+    longint offset;
+    int edges;
+
+    phase = setup_time + 3 * PCLK_PERIOD_PS / 2;
+    offset = (phase - clk_rise_ps) % clk_period_ps;
+    clear = offset >= MARGIN_PS && clk_period_ps - offset >= MARGIN_PS;
+    edges = int'((phase - clk_rise_ps) / clk_period_ps) + 1;
+    return edges - ORIGIN_EDGES + SAMPLE_EDGES - 1;
+  endfunction
+
+  // Find the start that puts the sample edge at target
+  function automatic bit setup_for_edge(input int target, output longint setup_time);
+    longint first;
+    bit clear;
+
+    first = (clk_rise_ps + clk_period_ps * longint'(target - SAMPLE_EDGES + ORIGIN_EDGES) - PCLK_RISE_PS)
+            / PCLK_PERIOD_PS - 2;
+    for (longint count = first; count < first + 4; count++) begin
+      setup_time = PCLK_RISE_PS + PCLK_PERIOD_PS * count - 3 * PCLK_PERIOD_PS / 2;
+      if (setup_time > now_ps() + 2 * PCLK_PERIOD_PS && sample_edge_of(setup_time, clear) == target && clear)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Find the next start whose sample edge keeps the margin and lies at residue want, or off residue avoid
+  task automatic find_slot(input int want, input int avoid, output int waits, output int edge_cycle);
+    bit clear;
+
+    for (waits = 0; waits < 200; waits++) begin
+      edge_cycle = sample_edge_of(now_ps() + PCLK_PERIOD_PS * waits, clear);
+      if (clear && edge_cycle > cycle + 8 && (want < 0 || residue(edge_cycle) == want)
+          && (avoid < 0 || residue(edge_cycle) != avoid))
+        return;
+    end
+    abort_run("no access start with a clear sample edge in 200 pclk cycles");
+  endtask
+
+  // Let the handshake go idle, then stand at a falling pclk edge
+  task automatic settle();
+    repeat (GAP_CYCLES) @(negedge clk);
+    @(negedge pclk);
+  endtask
+
+  task automatic clip_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input int waits,
+                             output logic [31:0] rdata, output logic error);
+    repeat (waits) @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write ? wdata : $urandom;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    for (int count = 0; apb_pready !== 1'b1; count++) begin
+      @(negedge pclk);
+      if (count > APB_TIMEOUT)
+        abort_run($sformatf("access to 0x%03h got no apb_pready in %0d pclk cycles", address, APB_TIMEOUT));
+    end
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'($urandom);
+    apb_paddr = 12'($urandom);
+    apb_pwdata = $urandom;
+  endtask
+
+  task automatic check_read(input logic [11:0] address, input int waits, input logic [31:0] want,
+                            input logic [31:0] mask, input string what, input bit want_error = 1'b0);
+    logic [31:0] data;
+    logic error;
+
+    clip_access(1'b0, address, '0, waits, data, error);
+    $display("cycle %0d: %s: read 0x%03h = 0x%08h, %s", cycle, what, address, data, error ? "PSLVERR" : "OKAY");
+    if (error !== want_error)
+      fail($sformatf("%s: read 0x%03h ended %s", what, address, error === 1'b1 ? "PSLVERR" : "OKAY"));
+    else if (!want_error && (data & mask) !== want)
+      fail($sformatf("%s: read 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, want,
+                     mask));
+  endtask
+
+  task automatic check_status(input int waits, input logic [31:0] want, input logic [31:0] mask, input string what);
+    check_read(STATUS_ADDRESS, waits, want, mask, what);
+  endtask
+
+  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input int waits, input string what);
+    logic [31:0] unused;
+    logic error;
+
+    clip_access(1'b1, address, data, waits, unused, error);
+    $display("cycle %0d: %s: write 0x%03h = 0x%08h, %s", cycle, what, address, data, error ? "PSLVERR" : "OKAY");
+    if (error !== 1'b0)
+      fail($sformatf("%s: write 0x%03h ended PSLVERR", what, address));
+  endtask
+
+  // Clear sticky bits and read them back
+  task automatic clear_status(input logic [31:0] bits, input logic [31:0] left = '0);
+    settle();
+    write_ok(STATUS_ADDRESS, bits, 0, "clear");
+    settle();
+    check_status(0, left, STICKY, "after the clear");
+  endtask
+
+  // Put a sample on the next stream strobe and wait for it
+  task automatic place_sample(input logic [47:0] sample);
+    int edge_cycle;
+
+    edge_cycle = first_strobe_from(cycle + 3);
+    chosen[edge_cycle] = sample;
+    while (cycle <= edge_cycle)
+      @(negedge clk);
+  endtask
+
+  task automatic main_reset(input int low_cycles);
+    @(negedge clk);
+    rst_n = 1'b0;
+    $display("cycle %0d: rst_n low for %0d cycles", cycle, low_cycles);
+    repeat (low_cycles) @(negedge clk);
+    rst_n = 1'b1;
+    $display("cycle %0d: rst_n released", cycle);
+  endtask
+
+  task automatic set_enable(input bit enable);
+    int polls;
+    logic [31:0] data;
+    logic error;
+
+    settle();
+    write_ok(CTRL_ADDRESS, {31'd0, enable}, 0, enable ? "canceller on" : "canceller off");
+    for (polls = 0; polls < 40; polls++) begin
+      repeat (100) @(negedge clk);
+      @(negedge pclk);
+      clip_access(1'b0, STATUS_ADDRESS, '0, 0, data, error);
+      if (error === 1'b0 && (data & PENDING) == 0)
+        break;
+    end
+    $display("cycle %0d: CTRL.ENABLE = %0d in use", cycle, enable);
+    if (polls == 40)
+      fail("STATUS.PENDING stays set after a CTRL write");
+  endtask
+
+  // Read a flag clear at E0 and set at E0+1, on two samples
+  task automatic full_scale_edges(input int branch, input int part, input logic [11:0] value, input logic [31:0] flags,
+                                  input string what);
+    int waits;
+    int edge_cycle;
+    logic [31:0] mine;
+
+    mine = branch ? CLIP1 : CLIP0;
+    settle();
+    find_slot(0, -1, waits, edge_cycle);
+    chosen[edge_cycle] = sample_with(branch, part, value);
+    check_status(waits, flags, STICKY, {what, ", read at E0"});
+    settle();
+    check_status(0, flags | mine, STICKY, {what, ", read after"});
+    clear_status(mine, flags);
+
+    find_slot(1, -1, waits, edge_cycle);
+    chosen[edge_cycle - 1] = sample_with(branch, part, value);
+    check_status(waits, flags | mine, STICKY, {what, ", read at E0+1"});
+    clear_status(mine, flags);
+  endtask
+
+  // Levels run
+  task automatic clip_levels();
+    string what;
+    logic [31:0] other;
+
+    for (int enable = 0; enable < 2; enable++) begin
+      if (enable)
+        set_enable(1'b1);
+      for (int branch = 0; branch < 2; branch++)
+        for (int part = 0; part < 2; part++)
+          for (int side = 0; side < 2; side++) begin
+            what = $sformatf("branch %0d %s at %0d, canceller %s", branch, part ? "Q" : "I", side ? 2047 : -2048,
+                             enable ? "on" : "off");
+            $display("cycle %0d: %s", cycle, what);
+
+            // Set the other flag first in half of them
+            other = '0;
+            if (side == enable) begin
+              other = branch ? CLIP0 : CLIP1;
+              place_sample(branch_full(1 - branch));
+            end
+            full_scale_edges(branch, part, side ? HIGH : LOW, other, what);
+            if (other != '0)
+              clear_status(other);
+          end
+
+      // Send samples one step short of full scale
+      $display("cycle %0d: samples at 2046 and -2047", cycle);
+      place_sample({4{NEAR_HIGH}});
+      place_sample({4{NEAR_LOW}});
+      place_sample({NEAR_HIGH, NEAR_LOW, NEAR_LOW, NEAR_HIGH});
+      place_sample({NEAR_LOW, NEAR_HIGH, NEAR_HIGH, NEAR_LOW});
+      settle();
+      check_status(0, '0, STICKY, "after samples one step short of full scale");
+    end
+
+    // Send full scale on early strobes
+    for (int branch = 0; branch < 2; branch++) begin
+      int waits;
+      int edge_cycle;
+      logic [31:0] mine;
+
+      mine = branch ? CLIP1 : CLIP0;
+      what = $sformatf("branch %0d at full scale on an early strobe", branch);
+      $display("cycle %0d: %s", cycle, what);
+      settle();
+      find_slot(-1, 0, waits, edge_cycle);
+      early_edge = edge_cycle;
+      chosen[edge_cycle] = branch_full(branch);
+      check_status(waits, '0, CLIPS, {what, ", read at E0"});
+      settle();
+      check_status(0, mine | RX_ERR, STICKY, {what, ", read after"});
+      clear_status(mine | RX_ERR);
+
+      settle();
+      find_slot(-1, 1, waits, edge_cycle);
+      early_edge = edge_cycle - 1;
+      chosen[edge_cycle - 1] = branch_full(branch);
+      check_status(waits, mine, CLIPS, {what, ", read at E0+1"});
+      settle();
+      check_status(0, mine | RX_ERR, STICKY, {what, ", read after"});
+      clear_status(mine | RX_ERR);
+    end
+
+    // Send an early strobe one step short of full scale
+    settle();
+    early_edge = first_strobe_from(cycle + 4) - 2;
+    chosen[early_edge] = {NEAR_LOW, NEAR_HIGH, NEAR_LOW, NEAR_HIGH};
+    settle();
+    check_status(0, RX_ERR, STICKY, "after an early strobe one step short of full scale");
+    clear_status(RX_ERR);
+  endtask
+
+  // Clear run
+  task automatic clip_clear();
+    int waits;
+    int edge_cycle;
+    int set_edge;
+    logic [31:0] data;
+    logic error;
+    logic [31:0] mine;
+    string what;
+
+    for (int branch = 0; branch < 2; branch++)
+      for (int offset = -1; offset <= 1; offset++)
+        for (int both = 0; both < 2; both++) begin
+          mine = branch ? CLIP1 : CLIP0;
+          what = $sformatf("%s set at S%s, write 0x%02h", flag_name(branch),
+                           offset == 0 ? "" : (offset > 0 ? "+1" : "-1"), both ? CLIPS : mine);
+          $display("cycle %0d: %s", cycle, what);
+          settle();
+
+          // Place the full-scale strobe against the write
+          find_slot(((-(offset - 1)) % SLOT + SLOT) % SLOT, -1, waits, edge_cycle);
+          chosen[edge_cycle + offset - 1] = branch_full(branch);
+          write_ok(STATUS_ADDRESS, both ? CLIPS : mine, waits, what);
+          settle();
+          check_status(0, offset > 0 ? mine : '0, STICKY, what);
+          if (offset > 0)
+            clear_status(mine);
+        end
+
+    // Find the edge at which an early strobe sets RX_ERR. The specification leaves it open, so the race below is
+    // placed against the edge that these reads show.
+    set_edge = -1;
+    for (int delay = 0; delay <= 6; delay++) begin
+      settle();
+      find_slot(-1, delay % SLOT, waits, edge_cycle);
+      early_edge = edge_cycle - delay;
+      clip_access(1'b0, STATUS_ADDRESS, '0, waits, data, error);
+      $display("cycle %0d: read at %0d edges after an early strobe: STATUS = 0x%08h", cycle, delay, data);
+      if (error !== 1'b0)
+        fail("STATUS read after an early strobe ended PSLVERR");
+      else if (data[0] && set_edge < 0)
+        set_edge = delay;
+      else if (!data[0] && set_edge >= 0)
+        fail($sformatf("RX_ERR read clear %0d edges after an early strobe, but set at %0d", delay, set_edge));
+      clear_status(RX_ERR);
+    end
+    if (set_edge < 0) begin
+      fail("RX_ERR not read set within 6 edges of an early strobe");
+      set_edge = 1;
+    end
+    $display("cycle %0d: an early strobe at E sets RX_ERR at E+%0d", cycle, set_edge);
+
+    // Race RX_ERR against the clear
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = $sformatf("RX_ERR set at S%s", offset == 0 ? "" : (offset > 0 ? "+1" : "-1"));
+      $display("cycle %0d: %s", cycle, what);
+      settle();
+      find_slot(-1, ((set_edge - offset) % SLOT + SLOT) % SLOT, waits, edge_cycle);
+      early_edge = edge_cycle + offset - set_edge;
+      write_ok(STATUS_ADDRESS, RX_ERR, waits, what);
+      settle();
+      check_status(0, offset > 0 ? RX_ERR : '0, STICKY, what);
+      if (offset > 0)
+        clear_status(RX_ERR);
+    end
+  endtask
+
+  // Place a STATUS access lag edges after F, the end of the sweep's last cycle. It must end with PSLVERR at lag 0
+  // and may do so until the bus side has seen the sweep end; once taken, a read must return want under mask.
+  task automatic sweep_access(input bit write, input int lag, input longint setup_time, input logic [31:0] want,
+                              input logic [31:0] mask, input string what, output bit taken);
+    logic [31:0] data;
+    logic error;
+    string kind;
+
+    kind = "read";
+    if (write)
+      kind = "write";
+    while (now_ps() < setup_time)
+      @(negedge pclk);
+    if (now_ps() != setup_time)
+      abort_run($sformatf("%s: missed the planned start of the access", what));
+    clip_access(write, STATUS_ADDRESS, STICKY, 0, data, error);
+    $display("cycle %0d: %s, %s at F+%0d: 0x%08h, %s", cycle, what, kind, lag, data, error ? "PSLVERR" : "OKAY");
+    taken = error === 1'b0;
+    if (error !== 1'b0 && error !== 1'b1)
+      fail($sformatf("%s: access at F+%0d ended with apb_pslverr %b", what, lag, error));
+    else if (taken && lag == 0)
+      fail($sformatf("%s: access at F, inside the sweep's last cycle, ended OKAY", what));
+    else if (taken && write)
+      fail($sformatf("%s: write at F+%0d ended OKAY before any read there was taken", what, lag));
+    else if (taken && (data & mask) !== want)
+      fail($sformatf("%s: first read taken, at F+%0d, returned 0x%08h, expected 0x%08h under mask 0x%08h", what, lag,
+                     data, want, mask));
+  endtask
+
+  // Pulse rst_n and place one STATUS access lag edges after F. The flag of the other branch is set beforehand and
+  // full scale comes on both branches while rst_n is low and at R, all of which rst_n must clear. The flag of branch
+  // is set by a full-scale strobe at R+2, inside the sweep, or with after set, by the first strobe after the sweep.
+  task automatic reset_pulse(input int sweep_edges, input int branch, input int lag, input bit after, input bit write,
+                             output bit taken);
+    int rise_edge;
+    int clip_edge;
+    int target;
+    longint setup_time;
+    logic [31:0] flag;
+    logic [31:0] want;
+    string what;
+
+    flag = branch ? CLIP1 : CLIP0;
+    what = $sformatf("%s from a strobe in the sweep", flag_name(branch));
+    if (after)
+      what = $sformatf("%s from a strobe after the sweep", flag_name(branch));
+    place_sample(branch_full(1 - branch));
+    settle();
+    check_status(0, CLIPS & ~flag, STICKY, "flag set before rst_n");
+
+    // Plan R with a strobe on it and a clear start for the access
+    rise_edge = first_strobe_from(cycle + 40);
+    while (!setup_for_edge(rise_edge + sweep_edges + lag, setup_time))
+      rise_edge += SLOT;
+    target = rise_edge + sweep_edges + lag;
+    clip_edge = rise_edge + 2;
+    if (after)
+      while (clip_edge < rise_edge + sweep_edges)
+        clip_edge += SLOT;
+    chosen[rise_edge] = {HIGH, LOW, LOW, HIGH};
+    chosen[rise_edge + 2] = after ? quiet_sample() : branch_full(branch);
+    chosen[clip_edge] = branch_full(branch);
+    want = target > clip_edge ? flag : '0;
+
+    // Pulse rst_n, with the stream moved to R+2
+    while (cycle < rise_edge - 21)
+      @(negedge clk);
+    flood = 2'b11;
+    rst_n = 1'b0;
+    $display("cycle %0d: rst_n low for 20 cycles, full-scale strobes on both branches to R = %0d", cycle, rise_edge);
+    while (cycle < rise_edge - 1)
+      @(negedge clk);
+    rst_n = 1'b1;
+    flood = 2'b00;
+    early_edge = rise_edge + 2;
+    $display("cycle %0d: rst_n released, F = %0d, %s sample at %0d", cycle, rise_edge + sweep_edges,
+             flag_name(branch), clip_edge);
+
+    sweep_access(write, lag, setup_time, want, '1, what, taken);
+    settle();
+    check_status(0, flag, '1, {what, ", after the access"});
+    clear_status(flag);
+  endtask
+
+  // Resets run
+  task automatic clip_resets();
+    int sweep_edges;
+    int rise_edge;
+    int lag;
+    bit taken;
+
+    // Find the first strobe taken after rst_n, with a strobe at every edge from the rise
+    $display("cycle %0d: flags set, then rst_n with full-scale strobes while it is low", cycle);
+    place_sample({HIGH, LOW, LOW, HIGH});
+    settle();
+    check_status(0, CLIPS, STICKY, "both flags set");
+    flood = 2'b11;
+    main_reset(20);
+    rise_edge = cycle + 1;
+    stream_on = 1'b0;
+    flood = 2'b00;
+    first_out_edge = -1;
+    dense = 1'b1;
+    while (first_out_edge < 0 && cycle < rise_edge + 400)
+      @(negedge clk);
+    dense = 1'b0;
+    stream_on = 1'b1;
+    if (first_out_edge < 0)
+      abort_run("no out_strobe within 400 cycles of rst_n");
+    sweep_edges = first_out_edge - LATENCY - rise_edge;
+    $display("cycle %0d: the first strobe taken after rst_n is at F = R+%0d, R the first edge after the rise", cycle,
+             sweep_edges);
+    settle();
+    check_status(0, '0, CLIPS, "flags after rst_n, full scale only while it was low");
+    clear_status(RX_ERR);
+
+    // Read at F, then at each edge after it until the bus side takes one
+    reset_pulse(sweep_edges, 1, 0, 1'b0, 1'b0, taken);
+    taken = 1'b0;
+    for (lag = 1; lag <= SWEEP_LAG && !taken; lag++)
+      reset_pulse(sweep_edges, lag % 2, lag, lag % 4 >= 2, 1'b0, taken);
+    lag--;
+    if (!taken)
+      fail($sformatf("no STATUS read taken by F+%0d, %0d cycles after the sweep's last cycle", SWEEP_LAG, SWEEP_LAG));
+    else
+      $display("cycle %0d: the first read taken after rst_n is at F+%0d", cycle, lag);
+
+    // Write 1s to STATUS at F+1, which must change nothing
+    if (lag > 1) begin
+      reset_pulse(sweep_edges, 0, 1, 1'b0, 1'b1, taken);
+      reset_pulse(sweep_edges, 1, 1, 1'b0, 1'b1, taken);
+    end
+
+    // Pulse presetn alone, the second time with full scale meanwhile
+    place_sample(branch_full(1));
+    for (int round = 0; round < 2; round++) begin
+      settle();
+      presetn = 1'b0;
+      $display("cycle %0d: presetn low for 6 pclk cycles%s", cycle, round ? ", RX_CLIP0 sample meanwhile" : "");
+      if (round)
+        chosen[first_strobe_from(cycle + 2)] = branch_full(0);
+      repeat (6) @(negedge pclk);
+      presetn = 1'b1;
+      $display("cycle %0d: presetn released", cycle);
+      @(negedge pclk);
+      check_status(0, round ? CLIPS : CLIP1, STICKY, "flags after presetn");
+    end
+    clear_status(CLIPS);
+  endtask
+
+  // Keep rx strobes off B+2,582 to B+2,588 for a BIST run from busy_edge. A strobe sampled there gives a frame_slot
+  // so late that the crossbar clears err inside its slot in the sweep, or it falls due in the sweep's first cycle.
+  // The strobe that the stream misses there is a strobe error, so RX_ERR must be set after the sweep.
+  function automatic void keep_sweep_clear(input int busy_edge);
+    drop_from = busy_edge + BIST_CYCLES - SLOT + 1;
+    drop_to = busy_edge + BIST_CYCLES + 1;
+  endfunction
+
+  // Run BIST and place one STATUS access lag edges after F, the end of the sweep that follows it. RX_CLIP0 is set
+  // beforehand and must stay, and a full-scale strobe on branch 1 in the sweep must set RX_CLIP1. RX_ERR must be
+  // set by the strobe that keep_sweep_clear drops.
+  task automatic bist_pulse(input int lag, input bit write, output bit placed, output bit taken);
+    int waits;
+    int edge_cycle;
+    int busy_edge;
+    int clip_edge;
+    longint setup_time;
+    bit clear;
+
+    settle();
+    check_status(0, CLIP0, STICKY, "RX_CLIP0 before BIST");
+
+    // Start BIST where the access can land lag edges after F. Both sample edges keep to the pclk grid, so some lags
+    // cannot be reached at the default clk period and are skipped.
+    settle();
+    taken = 1'b0;
+    for (waits = 0; waits < 200; waits++) begin
+      edge_cycle = sample_edge_of(now_ps() + PCLK_PERIOD_PS * waits, clear);
+      if (clear && edge_cycle > cycle + 8 && setup_for_edge(edge_cycle + 2 + BIST_CYCLES + 1 + BIST_SWEEP + lag, setup_time))
+        break;
+    end
+    placed = waits < 200;
+    if (!placed) begin
+      $display("cycle %0d: no BIST start puts an access at F+%0d", cycle, lag);
+      return;
+    end
+    busy_edge = edge_cycle + 2;
+    keep_sweep_clear(busy_edge);
+    write_ok(BIST_ADDRESS, 32'h1, waits, "BIST start");
+    clip_edge = first_strobe_from(busy_edge + BIST_CYCLES + 20);
+    chosen[clip_edge] = sample_with(1, lag % 2, lag % 4 >= 2 ? HIGH : LOW);
+    $display("cycle %0d: BIST runs from edge %0d, F = %0d, RX_CLIP1 sample in the sweep at %0d", cycle, busy_edge,
+             busy_edge + BIST_CYCLES + 1 + BIST_SWEEP, clip_edge);
+
+    sweep_access(write, lag, setup_time, CLIPS | RX_ERR, '1, "BIST", taken);
+    settle();
+    check_status(0, CLIPS | RX_ERR, '1, "flags after BIST and its sweep");
+    check_read(BIST_ADDRESS, 0, 32'h2, 32'h7, "BIST done");
+    clear_status(CLIP1 | RX_ERR, CLIP0);
+  endtask
+
+  // BIST run
+  task automatic clip_bist();
+    int waits;
+    int edge_cycle;
+    int busy_edge;
+    int lag;
+    bit placed;
+    bit taken;
+
+    $display("cycle %0d: RX_CLIP0 set before BIST", cycle);
+    place_sample(branch_full(0));
+    settle();
+    check_status(0, CLIP0, STICKY, "RX_CLIP0 before BIST");
+
+    // Start BIST
+    settle();
+    find_slot(-1, -1, waits, edge_cycle);
+    busy_edge = edge_cycle + 2;
+    keep_sweep_clear(busy_edge);
+    write_ok(BIST_ADDRESS, 32'h1, waits, "BIST start");
+    $display("cycle %0d: BIST runs from edge %0d", cycle, busy_edge);
+
+    // Send full scale on branch 1 while BUSY
+    settle();
+    find_slot(0, -1, waits, edge_cycle);
+    chosen[edge_cycle] = sample_with(1, 0, LOW);
+    check_status(waits, CLIP0 | BIST_BUSY, STICKY | BIST_BUSY, "BIST, branch 1 I at -2048, read at E0");
+    settle();
+    check_status(0, CLIPS | BIST_BUSY, STICKY | BIST_BUSY, "BIST, read after");
+    clear_status(CLIP1, CLIP0);
+
+    settle();
+    find_slot(1, -1, waits, edge_cycle);
+    chosen[edge_cycle - 1] = sample_with(1, 1, HIGH);
+    check_status(waits, CLIPS | BIST_BUSY, STICKY | BIST_BUSY, "BIST, branch 1 Q at 2047, read at E0+1");
+    clear_status(CLIP1, CLIP0);
+    if (cycle >= busy_edge + BIST_CYCLES - 40)
+      fail("the BUSY reads ran past the BIST run");
+
+    // Send full scale in the sweep after BIST
+    while (cycle < busy_edge + BIST_CYCLES + 20)
+      @(negedge clk);
+    edge_cycle = first_strobe_from(cycle + 3);
+    chosen[edge_cycle] = sample_with(1, 1, LOW);
+    $display("cycle %0d: branch 1 Q at -2048 in the sweep after BIST, at %0d", cycle, edge_cycle);
+    while (cycle < busy_edge + BIST_CYCLES + BIST_SWEEP + 20)
+      @(negedge clk);
+    settle();
+    check_status(0, CLIPS | RX_ERR, '1, "flags after BIST and its sweep");
+    check_read(BIST_ADDRESS, 0, 32'h2, 32'h7, "BIST done");
+    clear_status(CLIP1 | RX_ERR, CLIP0);
+
+    // Read at F, then at each edge after it until the bus side takes one
+    bist_pulse(0, 1'b0, placed, taken);
+    if (!placed)
+      fail("no BIST start puts a read at F");
+    taken = 1'b0;
+    for (lag = 1; lag <= SWEEP_LAG && !taken; lag++)
+      bist_pulse(lag, 1'b0, placed, taken);
+    lag--;
+    if (!taken)
+      fail($sformatf("no STATUS read taken by F+%0d after BIST, %0d cycles after the sweep's last cycle", SWEEP_LAG,
+                     SWEEP_LAG));
+    else
+      $display("cycle %0d: the first read taken after BIST is at F+%0d", cycle, lag);
+
+    // Write 1s to STATUS at the first edge after F that can be reached, which must change nothing
+    placed = 1'b0;
+    for (int early = 1; early < lag && !placed; early++)
+      bist_pulse(early, 1'b1, placed, taken);
+    clear_status(CLIPS);
+  endtask
+
+  initial begin
+    void'($value$plusargs("rx_clip=%s", clip_run));
+    wait (clip_phase);
+    clip_start = cycle;
+    clk_period_ps = longint'(clk_period * 1000.0);
+    clk_rise_ps = clk_period_ps - longint'(clk_high * 1000.0);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+
+    // Start from rst_n with the stream running
+    stream_on = 1'b1;
+    stream_next = cycle + 3;
+    main_reset(16);
+    repeat (SWEEP_CYCLES + 40) @(negedge clk);
+    @(negedge pclk);
+    check_status(0, '0, STICKY, "after rst_n");
+
+    case (clip_run)
+      "levels": clip_levels();
+      "clear": clip_clear();
+      "resets": clip_resets();
+      "bist": clip_bist();
+      default: abort_run($sformatf("unknown receive clip run %s", clip_run));
+    endcase
+    repeat (DRAIN_CYCLES) @(negedge clk);
+    $display("cycle %0d: receive clip run %s ends, %0d out_strobes", cycle, clip_run, clip_outputs);
+    finish_run();
+  end
+
 endmodule
