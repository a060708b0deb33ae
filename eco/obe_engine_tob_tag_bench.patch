--- a/model/obe_model.py
+++ b/model/obe_model.py
@@ -92,13 +92,14 @@
     quantity: int
     sequence: int
 
-    def tob_beat(self):
+    def tob_beat(self, engine_number=0):
         word = self.price & MASK32
         word |= (self.quantity & MASK32) << 32
         word |= (self.sequence & MASK32) << 64
         word |= (self.series & 0x1FF) << 96
         word |= (self.side & 1) << 105
         word |= int(self.empty) << 106
+        word |= (engine_number & 0xF) << 107
         return word
 
     def result_beat(self):
@@ -233,7 +234,8 @@
 class Engine:
     """Transaction view of obe_engine: every update completes before the next one starts."""
 
-    def __init__(self, contexts=16):
+    def __init__(self, contexts=16, number=0):
+        self.number = number
         self.partitions = [Partition(p, contexts) for p in range(PARTITIONS)]
         self.ring = [RingNode(n) for n in range(PARTITIONS + 1)]
         for node in self.ring:
@@ -274,7 +276,7 @@
             self.top_counters["suppressed"] += 1
         else:
             self.top_counters["sent"] += 1
-            outcome.beat = result.tob_beat()
+            outcome.beat = result.tob_beat(self.number)
         return outcome
 
     def best(self, series, side):
--- a/model/test_obe_model.py
+++ b/model/test_obe_model.py
@@ -26,8 +26,14 @@
     assert beat & 0xFFFF_FFFF == 10
     assert (beat >> 64) & 0xFFFF_FFFF == 30
     assert (beat >> 105) & 3 == 1
+    assert beat >> 107 == 0
     assert m.Result.from_tob_beat(beat) == result
 
+    tagged = result.tob_beat(0xA)
+    assert (tagged >> 107) & 0xF == 0xA
+    assert tagged >> 111 == 0
+    assert m.Result.from_tob_beat(tagged) == result
+
 
 def test_best_level_results():
     engine = m.Engine()
@@ -43,6 +49,18 @@
     assert outcome.result == m.Result(3, m.BID, True, 0, 0, 12)
 
 
+def test_engine_tag():
+    for number in (0, 10, 15):
+        engine = m.Engine(number=number)
+        beat = feed(engine, m.ADD, m.BID, 300, 100, 5).beat
+        assert (beat >> 107) & 0xF == number
+        assert beat >> 111 == 0
+        engine.core_reset()
+        engine.ring_reset()
+        beat = feed(engine, m.ADD, m.ASK, 300, 120, 5).beat
+        assert (beat >> 107) & 0xF == number
+
+
 def test_ask_side_orders_low_first():
     engine = m.Engine()
     feed(engine, m.ADD, m.ASK, 7, 200, 1)
--- a/tb/obe_chain_tb.sv
+++ b/tb/obe_chain_tb.sv
@@ -138,6 +138,7 @@
       feed_tvalid[k] = 1'b0;
       feed_tdata[k] = '0;
       tob_tready[k] = 1'b0;
+      book.engine_number = numbers[k];
     end
 
     // Feed driver
@@ -678,6 +679,8 @@
       note($sformatf("engine %0d: %0d updates, %0d top-of-book beats checked", numbers[k], updates_sent[k], tob_beats[k]));
       if (tob_beats[k] < 50) fail($sformatf("engine %0d sent only %0d top-of-book beats", numbers[k], tob_beats[k]));
     end
+    note($sformatf("engine tags %0d %0d %0d checked in %0d %0d %0d beats", numbers[0], numbers[1], numbers[2],
+                   g_core[0].book.tags_checked, g_core[1].book.tags_checked, g_core[2].book.tags_checked));
     finish_run();
   end
 
--- a/tb/obe_contexts_tb.sv
+++ b/tb/obe_contexts_tb.sv
@@ -83,6 +83,7 @@
     finished = 1'b1;
     $display("run %s: %0d errors, %0d beats checked, %0d updates accepted, %0d cycles",
              test_name, errors, tob_beats, feed_accepted, cycle);
+    $display("run %s: engine tag %0d checked in %0d beats", test_name, engine_number, model.tags_checked);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -434,6 +435,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     model.seed(seed);
+    model.engine_number = engine_number;
     $display("run %s, seed %0d, engine number %0d", test_name, seed, engine_number);
 
     fork
--- a/tb/obe_engine_tb.sv
+++ b/tb/obe_engine_tb.sv
@@ -23,6 +23,8 @@
   wire tob_tvalid;
   logic tob_tready = 1'b0;
   int engine_number = 5;
+  int second_engine = -1;
+  string numbers_used = "";
   logic ring_in_valid = 1'b0;
   logic [51:0] ring_in_data = '0;
   wire ring_out_valid;
@@ -81,6 +83,7 @@
     finished = 1'b1;
     $display("run %s: %0d errors, %0d beats checked, %0d updates accepted, %0d cycles",
              test_name, errors, tob_beats, feed_accepted, cycle);
+    $display("run %s: engine tag checked in %0d beats, engine numbers %s", test_name, model.tags_checked, numbers_used);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -210,6 +213,8 @@
     series = tob_series(beat);
     sequence_number = tob_sequence(beat);
     if (tob_ignore) begin
+      message = model.check_tag(beat);
+      if (message != "") fail(message);
       tob_ignored++;
       return;
     end
@@ -820,6 +825,22 @@
     note($sformatf("reset released, feed_tready high after %0d cycles", cycle - start));
   endtask
 
+  // Hold the engine number while either reset is released
+  // The tag registers take the number on the core clock with no synchroniser, and the ring compares it in every ring
+  // cycle, so it may change only while both rst_n and ring_rst_n are low. Both clocks sample it.
+  logic [3:0] engine_number_before;
+  bit number_held = 1'b0;
+
+  always @(posedge clk or posedge ring_clk) begin
+    if (number_held) begin
+      assert (engine_number[3:0] == engine_number_before)
+        else fail($sformatf("ring_in_engine_number changed from %0d to %0d with rst_n %b and ring_rst_n %b",
+                            engine_number_before, engine_number[3:0], rst_n, ring_rst_n));
+    end
+    number_held = rst_n || ring_rst_n;
+    engine_number_before = engine_number[3:0];
+  end
+
   // Assert rst_n alone; the bench forgets every beat in flight
   task automatic core_reset_assert();
     feed_abort = 1'b1;
@@ -849,6 +870,64 @@
     end
   endtask
 
+  // Assert both resets, change the engine number while they are low, and release them as at power-up
+  task automatic renumber(int number);
+    wait_quiet(100);
+    core_reset_assert();
+    ring_ignore = 1'b1;
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    engine_number = number;
+    model.engine_number = number;
+    numbers_used = $sformatf("%s then %0d", numbers_used, number);
+    suppress_ring = 1'b1;
+    model.core_reset(suppress_ring);
+    note($sformatf("both resets low, engine number now %0d", number));
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    ring_ignore = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_ready();
+    note($sformatf("reset released at engine number %0d", number));
+  endtask
+
+  // Repeat the engine addressing and, in the ring reset run, a ring reset in mid-traffic at a second engine number
+  task automatic run_second_number(int number);
+    ring_engine_model ring_model;
+    renumber(number);
+    for (int n = 0; n <= TOP_NODE; n++) begin
+      ring_expect(n, REG_SCRATCH, 1'b1, 32'hA5A5_0000 + n, 1'b0, 32'hA5A5_0000 + n, "scratch write");
+    end
+    run_engine_addressing();
+    note($sformatf("second number: filling 4 series a partition at engine number %0d", number));
+    prefill_partitions(4'b1111, 4, 3, 16);
+    wait_quiet();
+    check_counters("second number");
+    fork
+      begin
+        for (int i = 0; i < 400; i++) send_near(series_of(model.random_below(PARTITIONS), 4), 2, 3);
+      end
+      begin
+        if (test_name == "ring_reset") begin
+          repeat (200) @(negedge clk);
+          ring_model = new(engine_number, walk_contexts);
+          for (int n = 0; n <= TOP_NODE; n++) ring_model.scratch[n] = 32'hA5A5_0000 + n;
+          ring_reset_window(ring_model, 1'b1, 12, 8, 10, ring_request(engine_number, TOP_NODE, REG_SCRATCH, 1'b0, 32'h0),
+                            "reset at the second number");
+          ring_ignore = 1'b0;
+          ring_expect(TOP_NODE, REG_SCRATCH, 1'b0, 32'h0, 1'b0, 32'h0, "scratch after ring reset");
+        end
+      end
+    join
+    wait_quiet();
+    for (int p = 0; p < PARTITIONS; p++) begin
+      for (int s = 0; s < 4; s++) drain_series(p * 128 + s);
+    end
+    wait_quiet();
+    check_counters("second number drained");
+  endtask
+
   // Traffic
 
   // Fill one side with levels from the worst up, so every add is a new best
@@ -1603,6 +1682,8 @@
           count++;
         end
         CASE_EXPECT: begin
+          // The case files are written for engine 0, so the bench's number goes into their beats
+          word[110:107] = engine_number[3:0];
           if (model.last_beats.size() == 0 || model.last_beats[0] != word) begin
             fail($sformatf("case %s line %0d: model expects %s, bench model does not", name, index + 2, tob_text(word)));
           end
@@ -2166,10 +2247,19 @@
     void'($value$plusargs("seed=%d", seed));
     model.seed(seed);
 
-    // The ring reset run takes its engine number from the seed, the others 5, unless +engine gives one
+    // The ring reset run takes its engine number from the seed, the others 5, unless +engine gives one.
+    // +second_engine=N repeats the ring runs' addressing at N after both resets.
     if (test_name == "ring_reset") engine_number = seed % 16;
     void'($value$plusargs("engine=%d", engine_number));
-    $display("run %s, seed %0d, engine number %0d", test_name, seed, engine_number);
+    void'($value$plusargs("second_engine=%d", second_engine));
+    if (engine_number < 0 || engine_number > 15 || second_engine > 15) begin
+      fail($sformatf("engine numbers %0d and %0d out of 0 to 15", engine_number, second_engine));
+      finish_run();
+    end
+    model.engine_number = engine_number;
+    numbers_used = $sformatf("%0d", engine_number);
+    $display("run %s, seed %0d, engine number %0d, top-of-book tag %0d expected in tob_tdata[110:107]", test_name,
+             seed, engine_number, engine_number);
 
     // Allow about three times a run's normal length
     case (test_name)
@@ -2179,6 +2269,7 @@
       "forwarding": limit = 100000;
       default: limit = 40000;
     endcase
+    if (second_engine >= 0) limit += 60000;
     fork
       begin
         wait (cycle > limit);
@@ -2204,6 +2295,10 @@
       "forwarding": run_forwarding();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (second_engine >= 0) begin
+      if (test_name != "ring" && test_name != "ring_reset") fail("+second_engine is for the ring and ring_reset runs");
+      else run_second_number(second_engine);
+    end
     wait_quiet(100);
     if (tob_ignored != 0) note($sformatf("%0d beats ignored around resets", tob_ignored));
     finish_run();
--- /dev/null
+++ b/tb/obe_ring16_tb.sv
@@ -0,0 +1,482 @@
+// Glaucous-OBE sixteen-engine ring testbench
+
+`timescale 1ns / 1ps
+
+module obe_ring16_tb;
+
+  import obe_tb_pkg::*;
+
+  localparam int ENGINES = 16;
+
+  // Engine numbers in ring order, every number once and none at its own position
+  function automatic int number_of(int position);
+    return (7 * position + 3) % ENGINES;
+  endfunction
+
+  // Clocks and resets
+  real clk_period_ns = 1.111;
+  real ring_period_ns = 10.0;
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b1;
+  logic ring_rst_n = 1'b1;
+  longint cycle = 0;
+  longint ring_cycle = 0;
+
+  // Link k enters engine k, and the last link returns to the bench, which closes the ring
+  logic ring_in_valid = 1'b0;
+  logic [51:0] ring_in_data = '0;
+  wire ring_valid [ENGINES + 1];
+  wire [51:0] ring_data [ENGINES + 1];
+
+  assign ring_valid[0] = ring_in_valid;
+  assign ring_data[0] = ring_in_data;
+
+  logic [127:0] feed_tdata [ENGINES];
+  logic feed_tvalid [ENGINES];
+  wire feed_tready [ENGINES];
+  wire [127:0] tob_tdata [ENGINES];
+  wire tob_tvalid [ENGINES];
+  logic tob_tready [ENGINES];
+
+  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
+    obe_engine dut (
+      .clk(clk),
+      .ring_clk(ring_clk),
+      .rst_n(rst_n),
+      .ring_rst_n(ring_rst_n),
+      .feed_tdata(feed_tdata[k]),
+      .feed_tvalid(feed_tvalid[k]),
+      .feed_tready(feed_tready[k]),
+      .tob_tdata(tob_tdata[k]),
+      .tob_tvalid(tob_tvalid[k]),
+      .tob_tready(tob_tready[k]),
+      .ring_in_engine_number(4'((7 * k + 3) % ENGINES)),
+      .ring_in_valid(ring_valid[k]),
+      .ring_in_data(ring_data[k]),
+      .ring_out_valid(ring_valid[k + 1]),
+      .ring_out_data(ring_data[k + 1]),
+      .scan_en(1'b0),
+      .test_mode(1'b0),
+      .scan_in(14'd0),
+      .scan_out()
+    );
+  end
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", clk_period_ns));
+    forever #(clk_period_ns / 2.0) clk = ~clk;
+  end
+
+  // Start the ring clock off the core clock's edges
+  initial begin
+    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    #(3.3);
+    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
+  end
+
+  always @(posedge clk) cycle <= cycle + 1;
+  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
+
+  // Run settings
+  string test_name = "ring16";
+  int seed = 1;
+  int updates_each = 24;
+  int errors = 0;
+  bit finished = 1'b0;
+  bit cores_up = 1'b0;
+  bit traffic_go = 1'b0;
+  bit traffic_stop = 1'b0;
+  int traffic_done = 0;
+  bit closing = 1'b0;
+  int closed = 0;
+  longint tob_beats [ENGINES] = '{default: 0};
+  longint tags_checked [ENGINES] = '{default: 0};
+  longint updates_sent [ENGINES] = '{default: 0};
+  longint frames_sent = 0;
+  longint frames_out = 0;
+  longint frames_answered [ENGINES] = '{default: 0};
+  longint frames_passed [ENGINES] = '{default: 0};
+
+  task automatic finish_run();
+    if (finished) return;
+    finished = 1'b1;
+    $display("run %s: %0d errors, %0d ring frames sent, %0d back at the bench, %0d ring cycles, %0d cycles",
+             test_name, errors, frames_sent, frames_out, ring_cycle, cycle);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 25) begin
+      $display("ERROR ring cycle %0d: %s", ring_cycle, message);
+    end
+    if (errors >= 40) begin
+      $display("too many errors, run stopped");
+      finish_run();
+    end
+  endtask
+
+  function automatic void note(string message);
+    $display("[%0d] %s", ring_cycle, message);
+  endfunction
+
+  // Cores
+
+  // A short burst of updates and a checked top-of-book stream for each engine
+  for (genvar k = 0; k < ENGINES; k++) begin : g_core
+    obe_scoreboard book = new();
+    logic [127:0] queue [$];
+    bit take = 1'b0;
+    bit previous_wait = 1'b0;
+    logic [127:0] previous_data = '0;
+    int unsigned sequence_next = 32'h0000_3000;
+
+    initial begin
+      feed_tvalid[k] = 1'b0;
+      feed_tdata[k] = '0;
+      tob_tready[k] = 1'b0;
+      book.engine_number = number_of(k);
+    end
+
+    // Feed driver
+    always @(negedge clk) begin
+      if (take) void'(queue.pop_front());
+      if (feed_tvalid[k] && !take) begin
+        // hold the waiting beat
+      end else if (queue.size() > 0) begin
+        feed_tvalid[k] = 1'b1;
+        feed_tdata[k] = queue[0];
+      end else begin
+        feed_tvalid[k] = 1'b0;
+        feed_tdata[k] = {book.random_word(), book.random_word(), book.random_word(), book.random_word()};
+      end
+      take = feed_tvalid[k] && feed_tready[k];
+    end
+
+    // Top-of-book monitor, tob_tready high nine cycles in ten
+    always @(negedge clk) begin
+      string message;
+      if (cores_up) begin
+        if (previous_wait && (!tob_tvalid[k] || tob_tdata[k] !== previous_data)) begin
+          fail($sformatf("engine %0d: waiting top-of-book beat withdrawn or changed", number_of(k)));
+        end
+        tob_tready[k] = book.random_below(10) != 0;
+        if (tob_tvalid[k] && tob_tready[k]) begin
+          message = book.check_beat(tob_tdata[k]);
+          if (message != "") fail($sformatf("engine %0d: %s", number_of(k), message));
+          tob_beats[k]++;
+          tags_checked[k] = book.tags_checked;
+        end
+        previous_wait = tob_tvalid[k] && !tob_tready[k];
+        previous_data = tob_tdata[k];
+      end
+    end
+
+    task automatic send(logic [127:0] beat);
+      string message;
+      while (queue.size() >= 8) @(negedge clk);
+      message = book.feed(beat, 1'b0);
+      if (message != "") fail($sformatf("engine %0d: %s", number_of(k), message));
+      queue.push_back(beat);
+      updates_sent[k]++;
+    endtask
+
+    // Put one level a side on a series of each partition, send updates near the best at random gaps, then delete
+    // every level, so every engine sends beats of every partition
+    initial begin
+      logic [127:0] beat;
+      int series;
+      wait (traffic_go);
+      book.seed(seed * 31 + k);
+      for (int p = 0; p < PARTITIONS; p++) begin
+        series = p * 128 + k;
+        for (int side = 0; side < 2; side++) begin
+          send(update_beat(OP_ADD, side[0], series, base_price(series, side[0]), book.fresh_quantity(0),
+                           book.fresh_orders(), sequence_next));
+          sequence_next += 32'h9E37_79B9;
+        end
+      end
+      for (int i = 0; i < updates_each && !traffic_stop; i++) begin
+        series = book.random_below(PARTITIONS) * 128 + k;
+        if (book.near_update(series, 1, 2, sequence_next, beat)) begin
+          send(beat);
+          sequence_next += 32'h9E37_79B9;
+        end
+        repeat (book.random_below(40)) @(negedge clk);
+      end
+      for (int p = 0; p < PARTITIONS; p++) begin
+        series = p * 128 + k;
+        for (int side = 0; side < 2; side++) begin
+          while (book.depth_of(series, side[0]) > 0) begin
+            send(update_beat(OP_DELETE, side[0], series, book.price_of(series, side[0], 0), 32'd0, 16'd0, sequence_next));
+            sequence_next += 32'h9E37_79B9;
+          end
+        end
+      end
+      while (queue.size() > 0 || feed_tvalid[k]) @(negedge clk);
+      traffic_done++;
+    end
+
+    // Wait for the beats still expected, then close the stream
+    initial begin
+      string report;
+      int missing;
+      longint start;
+      wait (closing);
+      start = cycle;
+      while (book.expected_required > 0 && cycle - start < 5000) @(negedge clk);
+      repeat (100) @(negedge clk);
+      missing = book.close_expected(report);
+      if (missing > 0) fail($sformatf("engine %0d: %0d beats never left:%s", number_of(k), missing, report));
+      closed++;
+    end
+  end
+
+  // Ring
+
+  // A frame put on the ring at cycle C stands on the ring_out of the engine at position k at cycle C+5(k+1). Each
+  // frame is followed through every engine's model when it is put on the ring, and the frame due at each ring_out
+  // is kept under its cycle and position.
+  ring_engine_model ring_model [ENGINES];
+  obe_scoreboard ring_source = new();
+  logic [51:0] due [longint];
+  logic [51:0] slots [$];
+  bit slot_idle [$];
+  bit ring_armed = 1'b0;
+
+  function automatic longint due_key(longint at, int position);
+    return at * ENGINES + position;
+  endfunction
+
+  // Check every engine's ring_out, then put the next slot on the ring
+  always @(negedge ring_clk) begin
+    logic [51:0] frame;
+    logic [51:0] passed;
+    longint key;
+    bit idle;
+    if (ring_armed) begin
+      for (int k = 0; k < ENGINES; k++) begin
+        key = due_key(ring_cycle, k);
+        if (due.exists(key)) begin
+          if (ring_valid[k + 1] !== 1'b1) begin
+            fail($sformatf("engine %0d at position %0d lost %s", number_of(k), k, frame_text(due[key])));
+          end else if (ring_data[k + 1] !== due[key]) begin
+            fail($sformatf("engine %0d at position %0d gave %s, expected %s", number_of(k), k,
+                           frame_text(ring_data[k + 1]), frame_text(due[key])));
+          end
+          if (k == ENGINES - 1) frames_out++;
+          due.delete(key);
+        end else if (ring_valid[k + 1] !== 1'b0) begin
+          fail($sformatf("engine %0d at position %0d: ring_out_valid %b with no frame due", number_of(k), k,
+                         ring_valid[k + 1]));
+        end
+      end
+
+      if (slots.size() > 0) begin
+        frame = slots.pop_front();
+        idle = slot_idle.pop_front();
+        ring_in_valid = !idle;
+        ring_in_data = frame;
+        if (!idle) begin
+          frames_sent++;
+          for (int k = 0; k < ENGINES; k++) begin
+            passed = ring_model[k].pass(frame);
+            if (passed[45] && !frame[45]) frames_answered[k]++;
+            else frames_passed[k]++;
+            due[due_key(ring_cycle + 5 * (k + 1), k)] = passed;
+            frame = passed;
+          end
+        end
+      end else begin
+        ring_in_valid = 1'b0;
+        ring_in_data = 52'({ring_source.random_word(), ring_source.random_word()});
+      end
+    end
+  end
+
+  function automatic void put(logic [51:0] frame);
+    slots.push_back(frame);
+    slot_idle.push_back(1'b0);
+  endfunction
+
+  // An idle slot carries a scratch write for some engine on ring_in_data, which every engine must ignore
+  function automatic void put_idle();
+    slots.push_back(ring_request(ring_source.random_below(ENGINES), ring_source.random_below(5), REG_SCRATCH, 1'b1,
+                                 32'hDEAD_0000 + ring_source.random_below(65536)));
+    slot_idle.push_back(1'b1);
+  endfunction
+
+  task automatic wait_drained();
+    longint start;
+    start = ring_cycle;
+    while ((slots.size() > 0 || due.num() > 0) && ring_cycle - start < 2000) @(negedge ring_clk);
+    if (due.num() > 0) fail($sformatf("ring: %0d frames still due after %0d ring cycles", due.num(), ring_cycle - start));
+    repeat (2) @(negedge ring_clk);
+  endtask
+
+  // Request that the ring models can predict, so no snapshot writes and no writes that act on a core
+  function automatic logic [51:0] engine_request(int number);
+    int node;
+    node = ring_source.random_below(5);
+    case (ring_source.random_below(8))
+      0, 1: return ring_request(number, node, REG_SCRATCH, 1'b1, ring_source.random_word());
+      2, 3: return ring_request(number, node, REG_SCRATCH, 1'b0, ring_source.random_word());
+      4: return ring_request(number, node, REG_IDENTITY, 1'b0, 32'h0);
+      5: return ring_request(number, node, REG_SUPPRESS, 1'b0, 32'h0);
+      6: return ring_request(number, 5 + ring_source.random_below(3), 8'(ring_source.random_word()),
+                           ring_source.random_below(2) == 1, ring_source.random_word());
+      default: return ring_request(number, node, 8'h20 + 8'(ring_source.random_below(224)), ring_source.random_below(2) == 1,
+                                   ring_source.random_word());
+    endcase
+  endfunction
+
+  // Requests for any engine and responses of any engine, about one in eight with its error and unused bits set
+  function automatic logic [51:0] mixed_frame();
+    logic [51:0] frame;
+    if (ring_source.random_below(4) == 0) begin
+      frame = 52'({ring_source.random_word(), ring_source.random_word()});
+      frame[45] = 1'b1;
+    end else begin
+      frame = engine_request(ring_source.random_below(ENGINES));
+    end
+    if (ring_source.random_below(8) == 0) begin
+      frame[47:46] = 2'(ring_source.random_below(4));
+      frame[44] = ring_source.random_below(2) == 1;
+    end
+    return frame;
+  endfunction
+
+  // Main
+
+  initial begin
+    longint limit;
+    longint start;
+    int contexts;
+    logic [51:0] probe;
+    bit all_ready;
+    longint fewest;
+    longint most;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("updates=%d", updates_each));
+    ring_source.seed(seed);
+    $display("run %s, seed %0d, %0d engines, numbers in ring order %0d to %0d by steps of 7", test_name, seed, ENGINES,
+             number_of(0), number_of(ENGINES - 1));
+    if (test_name != "ring16") begin
+      fail($sformatf("unknown test %s", test_name));
+      finish_run();
+    end
+
+    limit = 2000;
+    fork
+      begin
+        wait (ring_cycle > limit);
+        fail($sformatf("watchdog: run still going after %0d ring cycles", limit));
+        finish_run();
+      end
+    join_none
+
+    // Reset every engine's core and ring
+    #(clk_period_ns / 8.0);
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    start = cycle;
+    do begin
+      @(negedge clk);
+      all_ready = 1'b1;
+      for (int k = 0; k < ENGINES; k++) all_ready &= feed_tready[k];
+    end while (!all_ready && cycle - start < 5000);
+    if (!all_ready) begin
+      fail("feed_tready never rose after reset");
+      finish_run();
+    end
+    cores_up = 1'b1;
+    traffic_go = 1'b1;
+    note($sformatf("reset released, %0d cores running", ENGINES));
+
+    // Learn the walk contexts from the first partition of the last engine on the ring
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data = ring_request(number_of(ENGINES - 1), 0, REG_IDENTITY, 1'b0, 32'h0);
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    repeat (5 * ENGINES - 1) @(negedge ring_clk);
+    probe = ring_data[ENGINES];
+    contexts = int'((probe[31:0] - PARTITION_IDENTITY) >> 8);
+    if (ring_valid[ENGINES] !== 1'b1 || !probe[45] || probe[44] || probe[31:20] != 12'h0B1 || probe[7:0] != 8'h00
+        || contexts < 12 || contexts > 20) begin
+      fail($sformatf("identity probe of engine %0d: valid %b, %s", number_of(ENGINES - 1), ring_valid[ENGINES],
+                     frame_text(probe)));
+      finish_run();
+    end
+    // Take each number into a variable first: this simulator passes 0 to new() for a function call argument
+    for (int k = 0; k < ENGINES; k++) begin
+      int number;
+      number = number_of(k);
+      ring_model[k] = new(number, contexts);
+    end
+    repeat (2) @(negedge ring_clk);
+    ring_armed = 1'b1;
+    note($sformatf("ring: checker armed on all %0d ring_out ports, %0d walk contexts", ENGINES, contexts));
+
+    note("ring: identity of every node of every engine number, back to back");
+    for (int e = 0; e < ENGINES; e++) begin
+      for (int n = 0; n <= 7; n++) put(ring_request(e, n, REG_IDENTITY, 1'b0, 32'h0));
+    end
+    wait_drained();
+
+    note("ring: scratch of every node written differently in every engine and read back");
+    for (int n = 0; n <= TOP_NODE; n++) begin
+      for (int e = 0; e < ENGINES; e++) put(ring_request(e, n, REG_SCRATCH, 1'b1, {8'(e), 8'h5C, 8'h00, 8'(n)}));
+    end
+    for (int n = 0; n <= TOP_NODE; n++) begin
+      for (int e = ENGINES - 1; e >= 0; e--) put(ring_request(e, n, REG_SCRATCH, 1'b0, 32'h0));
+    end
+    wait_drained();
+
+    note("ring: 250 slots of mixed frames with idle slots");
+    for (int i = 0; i < 250; i++) begin
+      if (ring_source.random_below(10) == 0) put_idle();
+      else put(mixed_frame());
+    end
+    wait_drained();
+    fewest = frames_answered[0];
+    most = frames_answered[0];
+    for (int k = 0; k < ENGINES; k++) begin
+      if (frames_answered[k] < 12) fail($sformatf("ring: engine %0d answered only %0d requests", number_of(k), frames_answered[k]));
+      if (frames_answered[k] < fewest) fewest = frames_answered[k];
+      if (frames_answered[k] > most) most = frames_answered[k];
+    end
+    if (frames_out != frames_sent) fail($sformatf("ring: %0d frames sent, %0d came back", frames_sent, frames_out));
+    note($sformatf("ring: %0d frames sent and back at the bench, each engine answered %0d to %0d and passed the rest",
+                   frames_sent, fewest, most));
+
+    // Stop the cores and check their streams
+    traffic_stop = 1'b1;
+    start = cycle;
+    while (traffic_done < ENGINES && cycle - start < 20000) @(negedge clk);
+    if (traffic_done < ENGINES) fail($sformatf("only %0d of %0d cores finished their updates", traffic_done, ENGINES));
+    closing = 1'b1;
+    while (closed < ENGINES && cycle - start < 30000) @(negedge clk);
+    for (int k = 0; k < ENGINES; k++) begin
+      if (tob_beats[k] < 16) fail($sformatf("engine %0d sent only %0d top-of-book beats", number_of(k), tob_beats[k]));
+      if (tags_checked[k] != tob_beats[k]) fail($sformatf("engine %0d: tag checked in %0d of %0d beats", number_of(k),
+                                                        tags_checked[k], tob_beats[k]));
+      note($sformatf("engine %0d at position %0d: %0d frames answered, %0d passed, %0d updates, %0d top-of-book beats with tag %0d",
+                     number_of(k), k, frames_answered[k], frames_passed[k], updates_sent[k], tob_beats[k], number_of(k)));
+    end
+    finish_run();
+  end
+
+endmodule
--- a/tb/obe_tb_pkg.sv
+++ b/tb/obe_tb_pkg.sv
@@ -81,7 +81,7 @@
   endfunction
 
   function automatic logic [127:0] tob_beat(int series, bit side, bit empty, logic [31:0] price,
-                                            logic [31:0] quantity, logic [31:0] sequence_number);
+                                            logic [31:0] quantity, logic [31:0] sequence_number, int engine = 0);
     logic [127:0] beat;
     beat = '0;
     beat[31:0] = price;
@@ -90,6 +90,7 @@
     beat[104:96] = series[8:0];
     beat[105] = side;
     beat[106] = empty;
+    beat[110:107] = engine[3:0];
     return beat;
   endfunction
 
@@ -130,8 +131,8 @@
   endfunction
 
   function automatic string tob_text(logic [127:0] beat);
-    return $sformatf("series %0d side %0d empty %0d price %0d quantity %0d sequence 0x%08h",
-                     beat[104:96], beat[105], beat[106], beat[31:0], beat[63:32], beat[95:64]);
+    return $sformatf("series %0d side %0d empty %0d price %0d quantity %0d sequence 0x%08h engine %0d",
+                     beat[104:96], beat[105], beat[106], beat[31:0], beat[63:32], beat[95:64], beat[110:107]);
   endfunction
 
   function automatic string update_text(logic [127:0] beat);
@@ -242,8 +243,12 @@
     logic [63:0] random_state;
     int same_quantity_pct;
     int error_pct;
+    int engine_number;
+    longint tags_checked;
 
     function new();
+      engine_number = 0;
+      tags_checked = 0;
       same_quantity_pct = 0;
       error_pct = 0;
       random_state = 64'h9E37_79B9_7F4A_7C15;
@@ -339,10 +344,11 @@
       index = side_index(series, side);
       if (book[index].size() == 0) begin
         best = {1'b1, 64'd0};
-        entry.beat = tob_beat(series, side, 1'b1, 32'd0, 32'd0, sequence_number);
+        entry.beat = tob_beat(series, side, 1'b1, 32'd0, 32'd0, sequence_number, engine_number);
       end else begin
         best = {1'b0, book[index][0].price, book[index][0].quantity};
-        entry.beat = tob_beat(series, side, 1'b0, book[index][0].price, book[index][0].quantity, sequence_number);
+        entry.beat = tob_beat(series, side, 1'b0, book[index][0].price, book[index][0].quantity, sequence_number,
+                              engine_number);
       end
       part_count[series / 128][PC_RESULTS]++;
       top_count[TC_RESULTS]++;
@@ -408,7 +414,8 @@
         ambiguous_update[ambiguous_next] = beat;
         entry.optional = 1'b1;
         entry.id = ambiguous_next;
-        entry.beat = tob_beat(series, side, 1'b0, beat_price(beat), beat_quantity(beat), beat_sequence(beat));
+        entry.beat = tob_beat(series, side, 1'b0, beat_price(beat), beat_quantity(beat), beat_sequence(beat),
+                              engine_number);
         ambiguous_next++;
         if (insert_position(index, side, beat_price(beat)) != 0 || expected[series].size() != 0) begin
           return $sformatf("bench: ambiguous add %s is not a new best of a series with nothing pending (%0d levels, %0d beats)",
@@ -460,13 +467,24 @@
       end
     endfunction
 
+    // Check the engine tag and the unused bits of any beat that left the engine
+    function string check_tag(logic [127:0] beat);
+      string message;
+      message = "";
+      tags_checked++;
+      if (beat[110:107] !== 4'(engine_number)) begin
+        message = $sformatf("engine tag %0d in bits 110:107, expected %0d: %h; ", beat[110:107], engine_number, beat);
+      end
+      if (beat[127:111] !== '0) message = {message, $sformatf("unused beat bits set: %h; ", beat)};
+      return message;
+    endfunction
+
     // Match a beat that left the engine; an empty string means it was expected
     function string check_beat(logic [127:0] beat);
       int series;
       string message;
       series = tob_series(beat);
-      message = "";
-      if (beat[127:107] != '0) message = $sformatf("unused beat bits set: %h; ", beat);
+      message = check_tag(beat);
       while (expected[series].size() > 0 && expected[series][0].optional && expected[series][0].beat != beat) begin
         resolve(int'(expected[series][0].id), 1'b0);
         void'(expected[series].pop_front());
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -55,7 +55,7 @@
     .tob_tdata      (tob_tdata),
     .tob_tvalid     (tob_tvalid),
     .tob_tready     (1'b1),
-    .ring_in_engine_number (4'd0),
+    .ring_in_engine_number (4'd9),
     .ring_in_valid  (1'b0),
     .ring_in_data   (52'd0),
     .ring_out_valid (ring_out_valid),
@@ -66,9 +66,9 @@
     .scan_out       (scan_out)
   );
 
-  // Controls of each clock, and the top-of-book bits that are always driven 0
+  // Controls of each clock, the top-of-book bits that are always driven 0 and the engine tag of the tied number
   wire [1:0] clk_controls = {feed_tready, tob_tvalid};
-  wire zero_bits_known = tob_tdata[127:107] === 21'd0;
+  wire zero_bits_known = tob_tdata[127:111] === 17'd0 && tob_tdata[110:107] === 4'd9;
   wire [0:0] ring_controls = ring_out_valid;
   localparam CLK_NAMES = "feed_tready, tob_tvalid";
   localparam RING_NAMES = "ring_out_valid";
@@ -134,7 +134,7 @@
           clk_unknown = clk_unknown + 1;
           if (clk_unknown <= REPORT_LIMIT)
             $display("FAIL: clk cycle %0d after release: {%s} = %b%s", clk_cycle + SETTLE_CYCLES, CLK_NAMES,
-                     clk_controls, zero_bits_known ? "" : ", tob_tdata[127:107] not 0");
+                     clk_controls, zero_bits_known ? "" : ", tob_tdata[127:107] not engine 9's tag");
         end
         if (clk_controls[$high(clk_controls)] === 1'b1) begin
           if (first_high < 0) first_high = clk_cycle + SETTLE_CYCLES;
