--- a/tb/ics_top_tb.sv
+++ b/tb/ics_top_tb.sv
@@ -212,10 +212,12 @@
   logic seen_error = 1'b0;
   bit reset_answer_owed = 1'b0;
 
-  // Directed run chained after the case: a receive clip run or a VERSION run
+  // Directed run chained after the case: a receive clip run, a VERSION run or an output range run
   string clip_run = "";
   string version_run = "";
+  string range_run = "";
   bit directed_phase = 1'b0;
+  int case_ranges [2] = '{0, 0};
 
   // Verdict
   function automatic void fail(input string reason, input bit mismatch = 1'b0);
@@ -418,6 +420,13 @@
                      $signed(value[27:14]), $signed(value[13:0]));
   endfunction
 
+  // Bits 13 and 12 of an output part differ from 4096 up and below -4096
+  function automatic bit out_of_range(input logic [55:0] value, input int branch);
+    logic [27:0] pair;
+    pair = branch ? value[27:0] : value[55:28];
+    return (pair[27] ^ pair[26]) | (pair[13] ^ pair[12]);
+  endfunction
+
   function automatic void check_outputs();
     logic [55:0] seen;
     logic [1:0] taken;
@@ -454,6 +463,9 @@
         void'(rx_edges.pop_front());
       end
       check_sample(seen, rx_block[slot], rx_position[slot]);
+      for (int branch = 0; branch < 2; branch++)
+        if (out_of_range(seen, branch))
+          case_ranges[branch]++;
     end else if (taken == MUST_BE_TAKEN) begin
       fail($sformatf("no out_strobe %0d cycles after the receive strobe of cycle %0d", LATENCY, cycle - LATENCY));
     end
@@ -646,10 +658,13 @@
     end
 
     // Hand the ports to a directed run, which gives the verdict of both
-    if (clip_run != "" || version_run != "") begin
+    if (clip_run != "" || version_run != "" || range_run != "") begin
       if (version_run != "")
         $display("cycle %0d: case %s ends with %0d failures, VERSION run %s follows", cycle, test_name, failures,
                  version_run);
+      else if (range_run != "")
+        $display("cycle %0d: case %s ends with %0d failures, output range run %s follows", cycle, test_name,
+                 failures, range_run);
       else
         $display("cycle %0d: case %s ends with %0d failures, receive clip run %s follows", cycle, test_name, failures,
                  clip_run);
@@ -846,7 +861,10 @@
   localparam logic [31:0] CLIP0 = 32'h20;
   localparam logic [31:0] CLIP1 = 32'h40;
   localparam logic [31:0] CLIPS = CLIP0 | CLIP1;
-  localparam logic [31:0] STICKY = 32'h67;
+  localparam logic [31:0] RANGE0 = 32'h80;
+  localparam logic [31:0] RANGE1 = 32'h100;
+  localparam logic [31:0] RANGES = RANGE0 | RANGE1;
+  localparam logic [31:0] STICKY = 32'h1E7;
   localparam logic [11:0] LOW = 12'h800;
   localparam logic [11:0] HIGH = 12'h7FF;
   localparam logic [11:0] NEAR_LOW = 12'h801;
@@ -883,6 +901,18 @@
   int drop_from = -1;
   int drop_to = -1;
 
+  // Transmit stream of the output range runs, and the offset that it gives each part of a sample
+  localparam int TAP_EDGES = 4 * SLOT;
+  bit tx_on = 1'b0;
+  bit tx_flood = 1'b0;
+  bit canceller_off = 1'b1;
+  bit range_active = 1'b0;
+  logic [47:0] chosen_tx [int];
+  logic [47:0] tx_sent [$];
+  logic [55:0] wanted [0:7];
+  int tap_offset [4] = '{0, 0, 0, 0};
+  int range_loads [2] = '{0, 0};
+
   // Round to the nearest falling pclk edge, because reals of this size lose the last ps
   function automatic longint now_ps();
     return PCLK_RISE_PS + PCLK_PERIOD_PS / 2 + PCLK_PERIOD_PS * longint'(($realtime * 1000.0 - real'(PCLK_RISE_PS)
@@ -938,18 +968,74 @@
     if (first_out_edge < 0)
       first_out_edge = cycle;
     clip_outputs++;
-    want = {{2{entry[47]}}, entry[47:36], {2{entry[35]}}, entry[35:24], {2{entry[23]}}, entry[23:12],
-            {2{entry[11]}}, entry[11:0]};
+    want = wanted[slot];
     if (!entry[48])
       fail($sformatf("out_strobe with no receive strobe %0d cycles before", LATENCY));
     else if (compared[slot] && {out0_i, out0_q, out1_i, out1_q} !== want)
-      fail($sformatf("with zero estimates, expected %s, seen %s", sample_text(want),
-                     sample_text({out0_i, out0_q, out1_i, out1_q})));
+      fail($sformatf("%s, expected %s, seen %s", tx_on ? "with the planned estimates" : "with zero estimates",
+                     sample_text(want), sample_text({out0_i, out0_q, out1_i, out1_q})));
+    for (int branch = 0; branch < 2; branch++)
+      if (out_of_range({out0_i, out0_q, out1_i, out1_q}, branch))
+        range_loads[branch]++;
+  endfunction
+
+  function automatic logic [13:0] saturate(input int value);
+    if (value > 8191)
+      return 14'h1FFF;
+    if (value < -8192)
+      return 14'h2000;
+    return 14'(value);
+  endfunction
+
+  // Work out the offset of each part from taps 0 and 1 (-2.0 on paths 0 to 0 and 1 to 1), and whether it is
+  // known. Only the transmit samples 4 and 5 before the newest count, so a zero window gives zero.
+  function automatic bit offsets_known();
+    logic [47:0] newer;
+    logic [47:0] older;
+    bit zero;
+
+    newer = (tx_sent.size() > 4) ? tx_sent[tx_sent.size() - 5] : '0;
+    older = (tx_sent.size() > 5) ? tx_sent[tx_sent.size() - 6] : '0;
+    zero = 1'b1;
+    for (int part = 0; part < 4; part++) begin
+      tap_offset[part] = 2 * (int'($signed(newer[47 - 12 * part -: 12])) + int'($signed(older[47 - 12 * part -: 12])));
+      if (tap_offset[part] != 0)
+        zero = 1'b0;
+    end
+    if (canceller_off)
+      for (int part = 0; part < 4; part++)
+        tap_offset[part] = 0;
+    return zero || canceller_off || range_active;
+  endfunction
+
+  // Keep a quiet part within range for any offset it may get
+  function automatic logic [11:0] safe_value(input logic [11:0] value, input int offset, input bit known);
+    int low;
+    int high;
+    int bottom;
+    int top;
+
+    low = (known || offset < 0) ? offset : 0;
+    high = (known || offset > 0) ? offset : 0;
+    bottom = (-4096 - low > -2048) ? -4096 - low : -2048;
+    top = (4095 - high < 2047) ? 4095 - high : 2047;
+    if (top < bottom || (int'($signed(value)) >= bottom && int'($signed(value)) <= top))
+      return value;
+
+    // Draw again short of full scale, which would set a clip flag
+    bottom = (bottom > -2047) ? bottom : -2047;
+    top = (top < 2046) ? top : 2046;
+    return 12'(bottom + int'($urandom_range(top - bottom)));
   endfunction
 
   function automatic void drive_clip_stream();
     logic strobe;
     logic [47:0] sample;
+    logic [47:0] reference;
+    logic [55:0] want;
+    bit tx;
+    bit picked;
+    bit known;
     int next;
 
     next = cycle + 1;
@@ -959,12 +1045,30 @@
       while (stream_next < next)
         stream_next += SLOT;
 
+    // Send the transmit stream on the stream's edges, zero unless a run chose a value
+    tx = tx_on && stream_on && next == stream_next;
+    reference = '0;
+    if (tx) begin
+      if (chosen_tx.exists(next)) begin
+        reference = chosen_tx[next];
+        chosen_tx.delete(next);
+      end else if (tx_flood) begin
+        reference = {full_value(), full_value(), full_value(), full_value()};
+      end
+      tx_sent.push_back(reference);
+      if (tx_sent.size() > 8)
+        void'(tx_sent.pop_front());
+    end
+    known = offsets_known();
+    picked = 1'b0;
+
     // Move the stream to the phase of an early strobe
     if (next == early_edge || dense || (stream_on && next == stream_next)) begin
       strobe = 1'b1;
       if (chosen.exists(next)) begin
         sample = chosen[next];
         chosen.delete(next);
+        picked = 1'b1;
       end else begin
         sample = quiet_sample();
         if (flood[0])
@@ -985,14 +1089,25 @@
       strobe = 1'b0;
       sample = {full_value(), full_value(), full_value(), full_value()};
     end
+    // Keep quiet samples in range against the planned estimates
+    if (tx_on && strobe && !picked)
+      for (int part = 0; part < 4; part++)
+        sample[47 - 12 * part -: 12] = safe_value(sample[47 - 12 * part -: 12], tap_offset[part], known);
+    for (int part = 0; part < 4; part++)
+      want[55 - 14 * part -: 14] = saturate(int'($signed(sample[47 - 12 * part -: 12])) + tap_offset[part]);
     rx_strobe = strobe;
     tx_strobe = 1'b0;
     {rx0_i, rx0_q, rx1_i, rx1_q} = sample;
     {tx0_i, tx0_q, tx1_i, tx1_q} = {$urandom, $urandom};
+    if (tx) begin
+      tx_strobe = 1'b1;
+      {tx0_i, tx0_q, tx1_i, tx1_q} = reference;
+    end
 
     // Skip the early sample and the next, whose values are open
     driven[next & 7] = {strobe, sample};
-    compared[next & 7] = strobe && !dense && unspecified_left == 0;
+    wanted[next & 7] = want;
+    compared[next & 7] = strobe && !dense && unspecified_left == 0 && known;
     if (strobe && unspecified_left > 0)
       unspecified_left--;
   endfunction
@@ -1002,8 +1117,8 @@
       check_clip_outputs();
       drive_clip_stream();
       if (cycle > clip_start + CLIP_WATCHDOG)
-        abort_run($sformatf("watchdog: directed run %s%s has not ended in %0d cycles", clip_run, version_run,
-                            CLIP_WATCHDOG));
+        abort_run($sformatf("watchdog: directed run %s%s%s has not ended in %0d cycles", clip_run, version_run,
+                            range_run, CLIP_WATCHDOG));
     end
 
   // Find the sample edge of an access that starts at setup_time
@@ -1597,7 +1712,7 @@
   localparam logic [11:0] DELAY00_ADDRESS = 12'h010;
   localparam logic [11:0] DELAY11_ADDRESS = 12'h01C;
   localparam logic [11:0] COEF3_ADDRESS = 12'h40C;
-  localparam logic [31:0] VERSION_VALUE = 32'h0000_0200;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0201;
   localparam logic [31:0] ID_NAME = 32'h4943_5300;
   localparam logic [31:0] DELAY_DEFAULT = 32'd4;
   localparam logic [31:0] SOLVER_DEFAULT = 32'd8;
@@ -2154,21 +2269,394 @@
         fail($sformatf("no VERSION read %s", version_needs[index]));
   endfunction
 
+  // Output range runs
+
+  localparam logic [11:0] COEF_ADDRESS = 12'h400;
+  localparam logic [31:0] MINUS_TWO = 32'h8000_0000;
+  localparam int SETTLE_CYCLES = 3 * BLOCK * SLOT;
+  localparam int HOLD_CYCLES = 40 * SLOT;
+  localparam int MISSING_STROBES = 20;
+  localparam int LEVEL_COUNT = 6;
+  localparam int LEVELS [LEVEL_COUNT] = '{4095, 4096, -4096, -4097, 8191, -8192};
+
+  function automatic string range_name(input int branch);
+    return branch ? "OUT_RANGE1" : "OUT_RANGE0";
+  endfunction
+
+  function automatic logic [31:0] range_bit(input int branch);
+    return branch ? RANGE1 : RANGE0;
+  endfunction
+
+  function automatic bit level_sets(input int level);
+    return level >= 4096 || level < -4096;
+  endfunction
+
+  function automatic logic [47:0] part_value(input int branch, input int part, input logic [11:0] value);
+    logic [47:0] word;
+    word = '0;
+    word[47 - 24 * branch - 12 * part -: 12] = value;
+    return word;
+  endfunction
+
+  // Plan an output level of one part for the strobe at edge_cycle: a transmit spike 4 samples before it gives an
+  // offset of 4094 or -4096 on tap 0, and for a clamp a second spike doubles it on tap 1. With late set, a single
+  // spike acts on tap 1 instead, so that the estimates that the partitions have already worked out for the next two
+  // samples are zero.
+  function automatic void plan_level(input int edge_cycle, input int branch, input int part, input int level,
+                                     input bit late = 1'b0);
+    logic [11:0] spike;
+    int receive;
+
+    spike = (level > 0) ? HIGH : LOW;
+    chosen_tx[edge_cycle - TAP_EDGES - (late ? SLOT : 0)] = part_value(branch, part, spike);
+    if (level == 8191 || level == -8192) begin
+      chosen_tx[edge_cycle - TAP_EDGES - SLOT] = part_value(branch, part, spike);
+      receive = (level > 0) ? 4 + int'($urandom_range(2042)) : -1 - int'($urandom_range(2046));
+    end else begin
+      receive = level - 2 * int'($signed(spike));
+    end
+    chosen[edge_cycle] = sample_with(branch, part, 12'(receive));
+  endfunction
+
+  // Find a strobe edge E at least 40 edges ahead such that an access can have its sample edge at L+offset, L = E+3
+  // being the edge that loads the output registers
+  task automatic plan_access(input int offset, output int edge_cycle, output longint setup_time);
+    int tries;
+
+    edge_cycle = first_strobe_from(cycle + 40);
+    for (tries = 0; tries < 50 && !setup_for_edge(edge_cycle + LATENCY + offset, setup_time); tries++)
+      edge_cycle += SLOT;
+    if (tries == 50)
+      abort_run($sformatf("no access start puts a sample edge at L%s%0d", offset < 0 ? "-" : "+",
+                          offset < 0 ? -offset : offset));
+  endtask
+
+  task automatic start_at(input longint setup_time, input string what);
+    while (now_ps() < setup_time)
+      @(negedge pclk);
+    if (now_ps() != setup_time)
+      abort_run($sformatf("%s: missed the planned start of the access", what));
+  endtask
+
+  // Load a level and read STATUS after it
+  task automatic load_level(input int branch, input int part, input int level, input logic [31:0] want,
+                            input string what);
+    int edge_cycle;
+
+    settle();
+    edge_cycle = first_strobe_from(cycle + 40);
+    plan_level(edge_cycle, branch, part, level);
+    while (cycle <= edge_cycle + LATENCY)
+      @(negedge clk);
+    settle();
+    check_status(0, want, STICKY, what);
+  endtask
+
+  // Read a flag clear at L-1 and set at L, on two loads of the level
+  task automatic level_edges(input int branch, input int part, input int level, input logic [31:0] flags,
+                             input string what);
+    int edge_cycle;
+    longint setup_time;
+    logic [31:0] mine;
+
+    mine = range_bit(branch);
+    settle();
+    plan_access(-1, edge_cycle, setup_time);
+    plan_level(edge_cycle, branch, part, level);
+    start_at(setup_time, what);
+    check_status(0, flags, STICKY, {what, ", read at L-1"});
+    settle();
+    check_status(0, flags | mine, STICKY, {what, ", read after"});
+    clear_status(mine, flags);
+
+    settle();
+    plan_access(0, edge_cycle, setup_time);
+    plan_level(edge_cycle, branch, part, level);
+    start_at(setup_time, what);
+    check_status(0, flags | mine, STICKY, {what, ", read at L"});
+    clear_status(mine, flags);
+  endtask
+
+  // Write -2.0 to taps 0 and 1 of paths 0 to 0 and 1 to 1, switch the canceller on, and wait until the set is in
+  // use and the paths have filled. Every other coefficient is zero after rst_n or BIST.
+  task automatic range_setup();
+    logic [31:0] data;
+    logic error;
+    int taps;
+
+    settle();
+    clip_access(1'b0, ID_ADDRESS, '0, 0, data, error);
+    taps = int'(data[7:0]);
+    if (error !== 1'b0 || !(taps inside {6, 12, 18}))
+      abort_run($sformatf("ID read 0x%08h with apb_pslverr %b, expected TAPS of 6, 12 or 18", data, error));
+    for (int tap = 0; tap < 2; tap++) begin
+      write_ok(COEF_ADDRESS + 12'(4 * tap), MINUS_TWO, 0, "coefficient of path 0 to 0");
+      write_ok(COEF_ADDRESS + 12'(4 * (3 * taps + tap)), MINUS_TWO, 0, "coefficient of path 1 to 1");
+    end
+    canceller_off = 1'b0;
+    set_enable(1'b1);
+    $display("cycle %0d: taps 0 and 1 of paths 0 to 0 and 1 to 1 at -2.0, TAPS %0d, waiting %0d cycles", cycle, taps,
+             SETTLE_CYCLES);
+    repeat (SETTLE_CYCLES) @(negedge clk);
+    range_active = 1'b1;
+  endtask
+
+  // Switch the canceller off and wait until it is off
+  task automatic range_off();
+    range_active = 1'b0;
+    set_enable(1'b0);
+    canceller_off = 1'b1;
+  endtask
+
+  // Full scale on every receive and transmit input with the canceller off, which must set nothing
+  task automatic full_scale_off(input string what);
+    $display("cycle %0d: %s", cycle, what);
+    tx_flood = 1'b1;
+    flood = 2'b11;
+    repeat (64 * SLOT) @(negedge clk);
+    tx_flood = 1'b0;
+    flood = 2'b00;
+    repeat (TAP_EDGES + 3 * SLOT) @(negedge clk);
+    settle();
+    check_status(0, CLIPS, STICKY, what);
+    clear_status(CLIPS);
+  endtask
+
+  // Read the flags that the case left. No case that a range run follows writes STATUS, so they must follow the
+  // outputs that the case gave.
+  task automatic case_flags();
+    logic [31:0] want;
+
+    for (int index = 0; index < event_count; index++)
+      if ((event_kind(index) == WRITE_OKAY || event_kind(index) == WRITE_ERROR)
+          && events[index][55:44] == STATUS_ADDRESS)
+        abort_run($sformatf("case %s writes STATUS, which an output range run cannot follow", test_name));
+    want = (case_ranges[0] > 0 ? RANGE0 : '0) | (case_ranges[1] > 0 ? RANGE1 : '0);
+    $display("cycle %0d: case %s gave %0d out-of-range outputs on branch 0 and %0d on branch 1", cycle, test_name,
+             case_ranges[0], case_ranges[1]);
+    if (test_name == "converge" && want != '0)
+      fail("the converged canceller gave out-of-range outputs");
+    settle();
+    check_status(0, want, RANGES, {"flags at the end of case ", test_name});
+  endtask
+
+  // Levels run
+  task automatic range_levels();
+    string what;
+    logic [31:0] other;
+
+    range_setup();
+    for (int branch = 0; branch < 2; branch++)
+      for (int part = 0; part < 2; part++)
+        for (int index = 0; index < LEVEL_COUNT; index++) begin
+          what = $sformatf("branch %0d %s at %0d", branch, part ? "Q" : "I", LEVELS[index]);
+          $display("cycle %0d: %s", cycle, what);
+
+          // Set the other flag first in half of them
+          other = '0;
+          if ((index + part) % 2 == 1) begin
+            other = range_bit(1 - branch);
+            load_level(1 - branch, index % 2, LEVELS[1 + 2 * ((index + branch) % 3)], other,
+                       $sformatf("%s set", range_name(1 - branch)));
+          end
+          if (level_sets(LEVELS[index]))
+            level_edges(branch, part, LEVELS[index], other, what);
+          else
+            load_level(branch, part, LEVELS[index], other, what);
+          if (other != '0)
+            clear_status(other);
+        end
+
+    range_off();
+    full_scale_off("full scale on every input with the canceller off");
+  endtask
+
+  // Clear run
+  task automatic range_clear();
+    int edge_cycle;
+    int level;
+    longint setup_time;
+    logic [31:0] mine;
+    string what;
+
+    range_setup();
+
+    // Race the clear at S+1 against a load at S-1 to S+2
+    for (int branch = 0; branch < 2; branch++)
+      for (int offset = -1; offset <= 2; offset++)
+        for (int both = 0; both < 2; both++) begin
+          mine = range_bit(branch);
+          level = LEVELS[1 + 2 * ((offset + 1 + both) % 3)];
+          what = $sformatf("%s loaded at S%s%0d with %0d, write 0x%03h", range_name(branch), offset < 0 ? "-" : "+",
+                           offset < 0 ? -offset : offset, level, both ? RANGES : mine);
+          $display("cycle %0d: %s", cycle, what);
+          settle();
+          plan_access(-offset, edge_cycle, setup_time);
+          plan_level(edge_cycle, branch, (offset + both + 1) % 2, level);
+          start_at(setup_time, what);
+          write_ok(STATUS_ADDRESS, both ? RANGES : mine, 0, what);
+          settle();
+          check_status(0, offset > 0 ? mine : '0, STICKY, what);
+          if (offset > 0)
+            clear_status(mine);
+        end
+
+    // Clear while the value is held, with the clearing edge 2 to 5 edges after L, before the next load
+    for (int branch = 0; branch < 2; branch++)
+      for (int gap = 1; gap <= 4; gap++) begin
+        mine = range_bit(branch);
+        what = $sformatf("%s cleared at L+%0d while the value is held", range_name(branch), gap + 1);
+        $display("cycle %0d: %s", cycle, what);
+        settle();
+        plan_access(gap, edge_cycle, setup_time);
+        plan_level(edge_cycle, branch, gap % 2, LEVELS[1 + 2 * ((gap + branch) % 3)]);
+        start_at(setup_time, what);
+        write_ok(STATUS_ADDRESS, mine, 0, what);
+        settle();
+        check_status(0, '0, STICKY, what);
+      end
+
+    // Clear after missing strobes, with the value held through the gap
+    for (int branch = 0; branch < 2; branch++) begin
+      int sample_edge;
+      bit clear;
+
+      mine = range_bit(branch);
+      what = $sformatf("%s cleared after a missing strobe", range_name(branch));
+      settle();
+      edge_cycle = first_strobe_from(cycle + 40);
+      plan_level(edge_cycle, branch, branch, branch ? -4097 : 4096, 1'b1);
+      drop_from = edge_cycle + 1;
+      drop_to = edge_cycle + MISSING_STROBES * SLOT;
+      $display("cycle %0d: %s, load at %0d, no strobe from %0d to %0d", cycle, what, edge_cycle + LATENCY,
+               drop_from, drop_to);
+      while (cycle < edge_cycle + 2 * SLOT)
+        @(negedge clk);
+      range_active = 1'b0;
+      @(negedge pclk);
+      sample_edge = sample_edge_of(now_ps(), clear);
+      write_ok(STATUS_ADDRESS, mine, 0, what);
+      check_status(0, RX_ERR, STICKY, {what, ", read in the gap"});
+      if (sample_edge <= edge_cycle + LATENCY + SLOT || cycle >= drop_to)
+        fail($sformatf("%s: the clear did not fall in the gap", what));
+
+      // Wait for the strobes and the paths after the restart
+      while (cycle < drop_to + HOLD_CYCLES)
+        @(negedge clk);
+      drop_from = -1;
+      drop_to = -1;
+      range_active = 1'b1;
+      settle();
+      check_status(0, RX_ERR, STICKY, {what, ", read after the gap"});
+      clear_status(RX_ERR);
+    end
+  endtask
+
+  // Resets run
+  task automatic range_resets();
+    int edge_cycle;
+    int loads;
+
+    range_setup();
+    load_level(0, 0, 4096, RANGE0, "OUT_RANGE0 set");
+
+    // Pulse presetn alone with a load on branch 1 while it is low
+    settle();
+    edge_cycle = first_strobe_from(cycle + 40);
+    plan_level(edge_cycle, 1, 1, -4097);
+    while (cycle < edge_cycle - 2)
+      @(negedge clk);
+    @(negedge pclk);
+    presetn = 1'b0;
+    loads = range_loads[1];
+    $display("cycle %0d: presetn low for 6 pclk cycles, OUT_RANGE1 load at %0d", cycle, edge_cycle + LATENCY);
+    repeat (6) @(negedge pclk);
+    if (range_loads[1] != loads + 1)
+      fail("the branch 1 load did not come while presetn was low");
+    presetn = 1'b1;
+    $display("cycle %0d: presetn released", cycle);
+    @(negedge pclk);
+    check_status(0, RANGES, STICKY, "flags after presetn");
+    check_read(CTRL_ADDRESS, 0, 32'h1, 32'h3, "CTRL after presetn");
+
+    // Pulse rst_n alone with both flags set
+    settle();
+    range_active = 1'b0;
+    main_reset(20);
+    canceller_off = 1'b1;
+    repeat (SWEEP_CYCLES + SWEEP_LAG + 40) @(negedge clk);
+    settle();
+    check_status(0, '0, STICKY, "flags after rst_n");
+    full_scale_off("full scale on every input after rst_n, which switched the canceller off");
+
+    // Set the flags again from the reset state
+    range_setup();
+    level_edges(1, 0, 8191, '0, "branch 1 I at 8191 after rst_n");
+    level_edges(0, 1, -4097, '0, "branch 0 Q at -4097 after rst_n");
+  endtask
+
+  // BIST run
+  task automatic range_bist();
+    int waits;
+    int edge_cycle;
+    int busy_edge;
+
+    range_setup();
+    load_level(1, 0, -4097, RANGE1, "OUT_RANGE1 set before BIST");
+    load_level(0, 1, 4096, RANGES, "OUT_RANGE0 set before BIST");
+    range_off();
+    clear_status(RANGE0, RANGE1);
+
+    // Run BIST with full scale on every input, which the canceller, off, passes through
+    settle();
+    find_slot(-1, -1, waits, edge_cycle);
+    busy_edge = edge_cycle + 2;
+    keep_sweep_clear(busy_edge);
+    tx_flood = 1'b1;
+    flood = 2'b11;
+    write_ok(BIST_ADDRESS, 32'h1, waits, "BIST start");
+    $display("cycle %0d: BIST runs from edge %0d, full scale on every input", cycle, busy_edge);
+    while (cycle < busy_edge + BIST_CYCLES / 2)
+      @(negedge clk);
+    settle();
+    check_status(0, RANGE1 | BIST_BUSY, RANGES | BIST_BUSY, "BIST busy");
+    while (cycle < busy_edge + BIST_CYCLES + 1 + BIST_SWEEP + SWEEP_LAG + 40)
+      @(negedge clk);
+    settle();
+    check_status(0, RANGE1, RANGES | BIST_BUSY, "after BIST and its sweep");
+    check_read(BIST_ADDRESS, 0, 32'h2, 32'h7, "BIST done");
+    tx_flood = 1'b0;
+    flood = 2'b00;
+    drop_from = -1;
+    drop_to = -1;
+    repeat (TAP_EDGES + 3 * SLOT) @(negedge clk);
+    clear_status(STICKY);
+
+    // Set the flags again, since the sweep left the coefficient memory at zero
+    range_setup();
+    level_edges(0, 0, -8192, '0, "branch 0 I at -8192 after BIST");
+    level_edges(1, 1, 4096, '0, "branch 1 Q at 4096 after BIST");
+  endtask
+
   initial begin
     void'($value$plusargs("rx_clip=%s", clip_run));
     void'($value$plusargs("version=%s", version_run));
-    if (clip_run != "" && version_run != "")
-      abort_run("a run takes +rx_clip or +version, not both");
+    void'($value$plusargs("out_range=%s", range_run));
+    if (int'(clip_run != "") + int'(version_run != "") + int'(range_run != "") > 1)
+      abort_run("a run takes one of +rx_clip, +version and +out_range");
     wait (directed_phase);
     clip_start = cycle;
     clk_period_ps = longint'(clk_period * 1000.0);
     clk_rise_ps = clk_period_ps - longint'(clk_high * 1000.0);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
+    if (range_run != "")
+      case_flags();
 
     // Start from rst_n with the stream running
     stream_on = 1'b1;
     stream_next = cycle + 3;
+    tx_on = range_run != "";
     main_reset(16);
     repeat (SWEEP_CYCLES + 40) @(negedge clk);
     @(negedge pclk);
@@ -2182,6 +2670,14 @@
         default: abort_run($sformatf("unknown VERSION run %s", version_run));
       endcase
       version_verdict();
+    end else if (range_run != "") begin
+      case (range_run)
+        "levels": range_levels();
+        "clear": range_clear();
+        "resets": range_resets();
+        "bist": range_bist();
+        default: abort_run($sformatf("unknown output range run %s", range_run));
+      endcase
     end else begin
       case (clip_run)
         "levels": clip_levels();
@@ -2194,6 +2690,9 @@
     repeat (DRAIN_CYCLES) @(negedge clk);
     if (version_run != "")
       $display("cycle %0d: VERSION run %s ends, %0d out_strobes", cycle, version_run, clip_outputs);
+    else if (range_run != "")
+      $display("cycle %0d: output range run %s ends, %0d out_strobes, %0d and %0d out of range on branches 0 and 1",
+               cycle, range_run, clip_outputs, range_loads[0], range_loads[1]);
     else
       $display("cycle %0d: receive clip run %s ends, %0d out_strobes", cycle, clip_run, clip_outputs);
     finish_run();
