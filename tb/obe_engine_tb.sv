// Glaucous-OBE engine testbench

`timescale 1ns / 1ps

module obe_engine_tb;

  import obe_tb_pkg::*;

  // Clocks and resets
  real clk_period_ns = 1.111;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;

  logic [127:0] feed_tdata = '0;
  logic feed_tvalid = 1'b0;
  wire feed_tready;
  wire [127:0] tob_tdata;
  wire tob_tvalid;
  logic tob_tready = 1'b0;
  int engine_number = 5;
  logic ring_in_valid = 1'b0;
  logic [51:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [51:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [13:0] scan_in = '0;
  wire [13:0] scan_out;

  obe_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .feed_tdata(feed_tdata),
    .feed_tvalid(feed_tvalid),
    .feed_tready(feed_tready),
    .tob_tdata(tob_tdata),
    .tob_tvalid(tob_tvalid),
    .tob_tready(tob_tready),
    .ring_in_engine_number(engine_number[3:0]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the core clock's edges
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(3.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;

  // Report and stop
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s: %0d errors, %0d beats checked, %0d updates accepted, %0d cycles",
             test_name, errors, tob_beats, feed_accepted, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  obe_scoreboard model = new();
  bit suppress_ring = 1'b1;

  // Fall back to a new best where the chosen depth has no free price
  function automatic logic [31:0] price_at_depth(int index, bit side, int depth);
    logic [31:0] price;
    price = model.price_at_depth(index / 2, side, depth);
    if (price == 0) price = model.price_at_depth(index / 2, side, 0);
    return price;
  endfunction

  // Feed driver

  logic [127:0] feed_queue [$];
  bit feed_abort = 1'b0;
  bit feed_take = 1'b0;
  int feed_rate_permil = 1000;
  int feed_credit = 1000;
  longint feed_accepted = 0;
  longint last_accept_cycle = 0;
  longint accept_cycle [int unsigned];
  int unsigned sequence_next = 32'h0000_1000;

  // Step sequence numbers by an odd stride, so every bit toggles and none repeats
  localparam int unsigned SEQUENCE_STRIDE = 32'h9E37_79B9;

  always @(negedge clk) begin
    if (feed_abort) begin
      feed_queue.delete();
      feed_tvalid = 1'b0;
      feed_take = 1'b0;
    end
    if (feed_take) begin
      accept_cycle[beat_sequence(feed_queue[0])] = cycle;
      last_accept_cycle = cycle;
      void'(feed_queue.pop_front());
      feed_accepted++;
    end
    if (feed_credit < 1000) feed_credit = feed_credit + feed_rate_permil;
    if (feed_tvalid && !feed_take) begin
      // hold the waiting beat
    end else if (feed_queue.size() > 0 && !feed_abort && feed_credit >= 1000) begin
      feed_tvalid = 1'b1;
      feed_tdata = feed_queue[0];
      if (feed_rate_permil < 1000) feed_credit = feed_credit - 1000;
    end else begin
      feed_tvalid = 1'b0;
      feed_tdata = {model.random_word(), model.random_word(), model.random_word(), model.random_word()};
    end
    feed_take = feed_tvalid && feed_tready;
  end

  task automatic wait_feed_room(int limit);
    while (feed_queue.size() >= limit) @(negedge clk);
  endtask

  task automatic send(logic [127:0] beat, bit ambiguous = 1'b0);
    string message;
    wait_feed_room(48);
    message = model.feed(beat, ambiguous);
    if (message != "") fail(message);
    feed_queue.push_back(beat);
  endtask

  task automatic send_update(logic [1:0] opcode, bit side, int series, logic [31:0] price, logic [31:0] quantity,
                             logic [15:0] orders, bit ambiguous = 1'b0);
    send(update_beat(opcode, side, series, price, quantity, orders, sequence_next), ambiguous);
    sequence_next += SEQUENCE_STRIDE;
  endtask

  task automatic wait_feed_empty(int limit = 200000);
    longint start;
    start = cycle;
    while ((feed_queue.size() > 0 || feed_tvalid) && cycle - start < limit) @(negedge clk);
    if (feed_queue.size() > 0) begin
      fail($sformatf("feed stalled: %0d beats waiting, feed_tready %0d", feed_queue.size(), feed_tready));
      finish_run();
    end
  endtask

  // Top-of-book monitor

  int tob_ready_pct = 100;
  bit tob_stall = 1'b0;
  bit tob_ignore = 1'b1;
  bit tob_prev_wait = 1'b0;
  logic [127:0] tob_prev_data = '0;
  longint tob_valid_since = -1;
  longint tob_beats = 0;
  longint tob_ignored = 0;
  int last_latency = -1;

  // Merge fairness measurement
  bit fairness_on = 1'b0;
  longint fairness_last = -1;
  int fairness_others = 0;
  int fairness_worst_gap = 0;
  int fairness_worst_others = 0;

  task automatic check_beat(logic [127:0] beat, longint since);
    int series;
    logic [31:0] sequence_number;
    string message;
    series = tob_series(beat);
    sequence_number = tob_sequence(beat);
    if (tob_ignore) begin
      tob_ignored++;
      return;
    end
    tob_beats++;
    message = model.check_beat(beat);
    if (message != "") fail(message);
    if (accept_cycle.exists(sequence_number)) last_latency = int'(since - accept_cycle[sequence_number]);

    // Count beats of the shared macro between beats of partition 2
    if (fairness_on && series[0] == 1'b0) begin
      if (series / 128 == 2) begin
        if (fairness_last >= 0) begin
          if (cycle - fairness_last > fairness_worst_gap) fairness_worst_gap = int'(cycle - fairness_last);
          if (fairness_others > fairness_worst_others) fairness_worst_others = fairness_others;
        end
        fairness_others = 0;
        fairness_last = model.pending_in_partition(2) > 0 ? cycle : -1;
      end else if (fairness_last >= 0) begin
        fairness_others++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (tob_prev_wait && !tob_ignore) begin
      if (!tob_tvalid) fail("tob_tvalid withdrawn while the beat waited");
      else if (tob_tdata !== tob_prev_data) fail("tob_tdata changed while the beat waited");
    end
    if (tob_tvalid && tob_valid_since < 0) tob_valid_since = cycle;
    tob_tready = !tob_stall && (tob_ready_pct >= 100 || model.random_below(100) < tob_ready_pct);
    if (tob_tvalid && tob_tready) begin
      check_beat(tob_tdata, tob_valid_since);
      tob_valid_since = -1;
    end
    tob_prev_wait = tob_tvalid && !tob_tready;
    tob_prev_data = tob_tdata;
  end

  // Wait until every required beat has left, then let the engine settle
  task automatic wait_quiet(int settle = 300, int limit = 100000);
    longint start;
    string report;
    int missing;
    wait_feed_empty(limit);
    start = cycle;
    while (model.expected_required > 0 && cycle - start < limit) @(negedge clk);
    if (model.expected_required > 0) begin
      missing = model.close_expected(report);
      fail($sformatf("%0d beats never left:%s", missing, report));
      finish_run();
    end
    repeat (settle) @(negedge clk);
    missing = model.close_expected(report);
    if (missing > 0) fail($sformatf("%0d beats never left:%s", missing, report));
  endtask

  // Register ring

  logic [51:0] ring_seen [$];
  longint ring_seen_cycle [$];
  bit ring_ignore = 1'b1;
  logic [51:0] ring_sent [$];
  longint ring_sent_cycle [$];
  logic [51:0] ring_response [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid && !ring_ignore) begin
      ring_seen.push_back(ring_out_data);
      ring_seen_cycle.push_back(ring_cycle);
    end
  end

  // Send frames in consecutive ring cycles and collect what leaves the ring. A slot marked idle keeps ring_in_valid
  // low while its frame stands on ring_in_data, so a node must ignore it.
  // Task calls are inlined by Verilator, so the ring sequence lives in one process that callers hand their frames to.
  logic [51:0] ring_frames [$];
  bit ring_idle [$];
  bit ring_go = 1'b0;

  initial begin
    longint deadline;
    int valid_frames;
    forever begin
      wait (ring_go);
      ring_seen.delete();
      ring_seen_cycle.delete();
      ring_sent.delete();
      ring_sent_cycle.delete();
      ring_response.delete();
      valid_frames = 0;
      foreach (ring_frames[i]) begin
        @(negedge ring_clk);
        ring_in_data = ring_frames[i];
        ring_in_valid = i >= ring_idle.size() || !ring_idle[i];
        if (ring_in_valid) begin
          ring_sent.push_back(ring_frames[i]);
          ring_sent_cycle.push_back(ring_cycle);
          valid_frames++;
        end
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 52'({model.random_word(), model.random_word()});
      deadline = ring_cycle + 12;
      while (ring_seen.size() < valid_frames && ring_cycle < deadline) @(negedge ring_clk);
      repeat (2) @(negedge ring_clk);
      if (ring_seen.size() != valid_frames) begin
        fail($sformatf("ring: %0d frames sent, %0d left the ring", valid_frames, ring_seen.size()));
      end
      foreach (ring_seen[i]) begin
        if (i < ring_sent.size()) begin
          if (ring_seen_cycle[i] - ring_sent_cycle[i] != 5) begin
            fail($sformatf("ring: frame %h took %0d ring cycles", ring_sent[i], ring_seen_cycle[i] - ring_sent_cycle[i]));
          end
          if (!check_ring_frame(ring_sent[i], ring_seen[i])) begin
            fail($sformatf("ring: %s left as %s", frame_text(ring_sent[i]), frame_text(ring_seen[i])));
          end
        end
        ring_response.push_back(ring_seen[i]);
      end
      while (ring_response.size() < valid_frames) ring_response.push_back(52'hF_FFFF_FFFF_FFFF);
      ring_idle.delete();
      ring_go = 1'b0;
    end
  end

  task automatic ring_transfer(logic [51:0] frames [$]);
    while (ring_go) @(negedge ring_clk);
    ring_frames = frames;
    ring_go = 1'b1;
    wait (!ring_go);
  endtask

  // Send frames with idle slots where idle is set
  task automatic ring_transfer_spaced(logic [51:0] frames [$], bit idle [$]);
    while (ring_go) @(negedge ring_clk);
    ring_frames = frames;
    ring_idle = idle;
    ring_go = 1'b1;
    wait (!ring_go);
  endtask

  // Fields a node must keep in its response. Responses, requests for another engine and requests for nodes 5 to 7
  // leave with every bit as sent.
  function automatic bit check_ring_frame(logic [51:0] request, logic [51:0] response);
    if (request[45] || request[51:48] != engine_number[3:0] || request[42:40] > 3'd4) return response == request;
    if (!response[45]) return 1'b0;
    if (response[51:46] != request[51:46] || response[43:32] != request[43:32]) return 1'b0;
    if (response[44] && response[31:0] != 32'd0) return 1'b0;
    return 1'b1;
  endfunction

  logic ring_last_error;
  logic [31:0] ring_last_data;

  task automatic ring_access(int node, logic [7:0] register, bit write, logic [31:0] data);
    logic [51:0] frames [$];
    frames.push_back(ring_request(engine_number, node, register, write, data));
    ring_transfer(frames);
    ring_last_error = ring_response[0][44];
    ring_last_data = ring_response[0][31:0];
  endtask

  task automatic ring_expect(int node, logic [7:0] register, bit write, logic [31:0] data, bit error,
                             logic [31:0] value, string what);
    ring_access(node, register, write, data);
    if (ring_last_error !== error || ring_last_data !== value) begin
      fail($sformatf("ring %s: node %0d register 0x%02h %s gave error %0d data 0x%08h, expected error %0d data 0x%08h",
                     what, node, register, write ? "write" : "read", ring_last_error, ring_last_data, error, value));
    end
  endtask

  longint snap_part [0:PARTITIONS-1][0:PARTITION_COUNTERS-1];
  longint snap_top [0:TOP_COUNTERS-1];
  int walk_contexts = 0;

  // Write the snapshot register of every node and poll until every node answers
  task automatic take_snapshot();
    logic [51:0] frames [$];
    bit pending [0:TOP_NODE];
    longint written;
    int polls;
    for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(engine_number, n, REG_SNAPSHOT, 1'b1, 32'h1));
    ring_transfer(frames);
    written = ring_sent_cycle[0];
    for (int n = 0; n <= TOP_NODE; n++) begin
      pending[n] = 1'b1;
      if (ring_response[n][44]) fail($sformatf("ring: snapshot write to node %0d gave error", n));
    end
    polls = 0;
    while ((pending[0] || pending[1] || pending[2] || pending[3] || pending[4]) && polls < 12) begin
      frames.delete();
      for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(engine_number, n, REG_COUNTERS, 1'b0, 32'h0));
      ring_transfer(frames);
      for (int n = 0; n <= TOP_NODE; n++) begin
        if (!ring_response[n][44]) begin
          pending[n] = 1'b0;
        end else if (pending[n] && ring_sent_cycle[n] - written - n >= 30) begin
          fail($sformatf("ring: node %0d counter read %0d ring cycles after the snapshot write still gave error",
                         n, ring_sent_cycle[n] - written - n));
          pending[n] = 1'b0;
        end
      end
      polls++;
    end
  endtask

  task automatic read_counters();
    logic [51:0] frames [$];
    int k;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < PARTITION_COUNTERS; c++) frames.push_back(ring_request(engine_number, p, REG_COUNTERS + c, 1'b0, 32'h0));
    end
    for (int c = 0; c < TOP_COUNTERS; c++) frames.push_back(ring_request(engine_number, TOP_NODE, REG_COUNTERS + c, 1'b0, 32'h0));
    ring_transfer(frames);
    k = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < PARTITION_COUNTERS; c++) begin
        if (ring_response[k][44]) fail($sformatf("ring: counter 0x%02h of node %0d gave error", REG_COUNTERS + c, p));
        snap_part[p][c] = longint'(ring_response[k][31:0]);
        k++;
      end
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (ring_response[k][44]) fail($sformatf("ring: counter 0x%02h of the top gave error", REG_COUNTERS + c));
      snap_top[c] = longint'(ring_response[k][31:0]);
      k++;
    end
  endtask

  function automatic string partition_counter_name(int c);
    case (c)
      PC_UPDATES: return "updates";
      PC_RESULTS: return "results";
      PC_ABSENT: return "absent level";
      PC_DUPLICATE: return "duplicate level";
      PC_NO_FREE: return "no free node";
      PC_RESERVED: return "reserved opcode";
      PC_ZERO: return "zero quantity";
      PC_FREE_NODES: return "free nodes";
      default: return "other";
    endcase
  endfunction

  function automatic string top_counter_name(int c);
    case (c)
      TC_UPDATES: return "updates";
      TC_RESULTS: return "results";
      TC_SENT: return "messages sent";
      default: return "messages suppressed";
    endcase
  endfunction

  // Compare the counters with the model at a quiet point
  string counter_where;
  int counter_mode;
  bit counter_go = 1'b0;

  // Updates that leave no beat give no sign of completion, so a comparison that differs is repeated on fresh
  // snapshots for up to 3,000 cycles before it counts as a failure
  initial begin
    forever begin
      wait (counter_go);
      if (counter_mode != 2) take_snapshot();
      read_counters();
      if (counter_mode == 0) begin
        for (int attempt = 0; attempt < 6 && counters_differ(); attempt++) begin
          repeat (500) @(negedge clk);
          take_snapshot();
          read_counters();
          note($sformatf("%s: counters read again after %0d more cycles", counter_where, 500 * (attempt + 1)));
        end
        compare_counters(counter_where);
      end
      counter_go = 1'b0;
    end
  end

  function automatic bit counters_differ();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c <= PC_ZERO; c++) begin
        if (snap_part[p][c] != (model.part_count[p][c] & 64'hFFFF_FFFF)) return 1'b1;
      end
      if (snap_part[p][PC_FREE_NODES] != model.free_nodes(p)) return 1'b1;
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (snap_top[c] != (model.top_count[c] & 64'hFFFF_FFFF)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Take a snapshot (mode 0 and 1), read every counter, and compare them with the model (mode 0)
  task automatic counter_request(string where, int mode);
    while (counter_go) @(negedge clk);
    counter_where = where;
    counter_mode = mode;
    counter_go = 1'b1;
    wait (!counter_go);
  endtask

  task automatic check_counters(string where);
    counter_request(where, 0);
  endtask

  task automatic compare_counters(string where);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c <= PC_ZERO; c++) begin
        if (snap_part[p][c] != (model.part_count[p][c] & 64'hFFFF_FFFF)) begin
          fail($sformatf("%s: partition %0d %s counter %0d, expected %0d", where, p, partition_counter_name(c),
                         snap_part[p][c], model.part_count[p][c]));
        end
      end
      if (snap_part[p][PC_FREE_NODES] != model.free_nodes(p)) begin
        fail($sformatf("%s: partition %0d free nodes %0d, expected %0d (1024 less %0d levels)", where, p,
                       snap_part[p][PC_FREE_NODES], model.free_nodes(p), model.level_count[p]));
      end
      if (snap_part[p][PC_HEADER] < snap_part[p][PC_UPDATES] - snap_part[p][PC_RESERVED] - snap_part[p][PC_ZERO]) begin
        note($sformatf("%s: partition %0d header accesses %0d below the book updates", where, p, snap_part[p][PC_HEADER]));
      end
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (snap_top[c] != (model.top_count[c] & 64'hFFFF_FFFF)) begin
        fail($sformatf("%s: top %s counter %0d, expected %0d", where, top_counter_name(c), snap_top[c], model.top_count[c]));
      end
    end
    note($sformatf("%s: counters checked (top: %0d updates, %0d results, %0d sent, %0d suppressed)", where,
                   snap_top[TC_UPDATES], snap_top[TC_RESULTS], snap_top[TC_SENT], snap_top[TC_SUPPRESSED]));
  endtask

  task automatic read_identity();
    int contexts;
    ring_expect(TOP_NODE, REG_IDENTITY, 1'b0, 32'h0, 1'b0, TOP_IDENTITY, "identity");
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_access(p, REG_IDENTITY, 1'b0, 32'h0);
      contexts = int'((ring_last_data - PARTITION_IDENTITY) >> 8);
      if (ring_last_error || ring_last_data[31:20] != 12'h0B1 || ring_last_data[7:0] != p[7:0]
          || contexts < 12 || contexts > 20) begin
        fail($sformatf("ring: partition %0d identity 0x%08h (error %0d)", p, ring_last_data, ring_last_error));
      end
      if (p == 0) walk_contexts = contexts;
      else if (contexts != walk_contexts) fail($sformatf("ring: partition %0d has %0d contexts", p, contexts));
    end
  endtask

  // Engine addressing

  bit [15:0] engines_seen = '0;

  // Compare what left the ring with the model
  task automatic ring_compare(logic [51:0] expected [$], string what);
    int mismatches;
    mismatches = 0;
    if (ring_response.size() != expected.size()) begin
      fail($sformatf("ring %s: %0d frames left, %0d expected", what, ring_response.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < ring_response.size() && ring_response[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("ring %s: frame %0d, %s, left as %s, expected %s", what, i, frame_text(ring_sent[i]),
                         frame_text(ring_response[i]), frame_text(expected[i])));
        end
      end
    end
    if (mismatches > 4) fail($sformatf("ring %s: %0d frames differ in all", what, mismatches));
    foreach (ring_response[i]) engines_seen[ring_response[i][51:48]] = 1'b1;
  endtask

  // Request for this engine that the ring model can predict, so no counter reads and no writes that act on the core
  function automatic logic [51:0] own_request(bit writes);
    int node;
    node = model.random_below(8);
    case (model.random_below(9))
      0, 1: return ring_request(engine_number, node, REG_SCRATCH, writes, model.random_word());
      2, 3: return ring_request(engine_number, node, REG_SCRATCH, 1'b0, model.random_word());
      4: return ring_request(engine_number, node, REG_IDENTITY, model.random_below(2) == 1, model.random_word());
      5: return ring_request(engine_number, node, REG_SUPPRESS, 1'b0, 32'h0);
      6: return ring_request(engine_number, node, model.random_below(2) == 1 ? REG_CLEAR : REG_SNAPSHOT, 1'b0, 32'h0);
      7: return ring_request(engine_number, node, 8'h05 + 8'(model.random_below(11)), model.random_below(2) == 1,
                          model.random_word());
      default: return ring_request(engine_number, node, 8'h1B + 8'(model.random_below(229)), 1'b0, model.random_word());
    endcase
  endfunction

  // Request for another engine or response, every other field random
  function automatic logic [51:0] passing_frame();
    logic [51:0] frame;
    frame = 52'({model.random_word(), model.random_word()});
    if (model.random_below(2) == 1) begin
      frame[45] = 1'b1;
    end else begin
      frame[45] = 1'b0;
      while (frame[51:48] == engine_number[3:0]) frame[51:48] = 4'(model.random_word());
    end
    return frame;
  endfunction

  // Requests for this engine and frames it must pass, about one in eight with its error and unused bits set.
  // Without writes, scratch reads take the place of scratch writes.
  function automatic logic [51:0] mixed_frame(bit writes = 1'b1);
    logic [51:0] frame;
    frame = model.random_below(5) < 2 ? own_request(writes) : passing_frame();
    if (model.random_below(8) == 0) begin
      frame[47:46] = 2'(model.random_below(4));
      frame[44] = model.random_below(2) == 1;
    end
    return frame;
  endfunction

  task automatic run_engine_addressing();
    ring_engine_model ring_model;
    logic [51:0] frames [$];
    logic [51:0] expected [$];
    bit idle [$];
    int own;
    own = engine_number;
    ring_model = new(own, walk_contexts);
    for (int n = 0; n <= TOP_NODE; n++) ring_model.scratch[n] = 32'hA5A5_0000 + n;

    // Write scratch of every other engine, which must leave this engine's scratch alone
    note($sformatf("ring: engine %0d, requests for every engine number and node", own));
    for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(own, n, REG_SCRATCH, 1'b1, 32'h5C00_0000 + 32'(own << 8) + n));
    for (int e = 0; e < 16; e++) begin
      for (int n = 0; n <= 7; n++) begin
        if (e != own) frames.push_back(ring_request(e, n, REG_SCRATCH, 1'b1, {4'(e), 4'(n), 24'hD1_5C00}));
        frames.push_back(ring_request(e, n, REG_SCRATCH, 1'b0, e == own ? 32'h0 : model.random_word()));
        frames.push_back(ring_request(e, n, REG_IDENTITY, 1'b0, e == own ? 32'h0 : model.random_word()));
        frames.push_back(ring_request(e, n, 8'h05 + 8'(e), 1'b1, model.random_word()));
      end
    end
    for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(own, n, REG_SCRATCH, 1'b0, 32'h0));
    foreach (frames[i]) expected.push_back(ring_model.pass(frames[i]));
    ring_transfer(frames);
    ring_compare(expected, "engine numbers");
    for (int n = 0; n <= TOP_NODE; n++) begin
      if (ring_response[ring_response.size() - 5 + n][31:0] != 32'h5C00_0000 + 32'(own << 8) + n) begin
        fail($sformatf("ring: scratch of node %0d changed by a write for another engine", n));
      end
    end

    // Put responses of every engine right behind requests and ahead of them
    note("ring: responses of every engine number among requests, back to back");
    frames.delete();
    expected.delete();
    for (int e = 0; e < 16; e++) begin
      for (int n = 0; n <= 7; n++) begin
        logic [51:0] response;
        response = 52'({model.random_word(), model.random_word()});
        response[51:48] = 4'(e);
        response[45] = 1'b1;
        response[42:40] = 3'(n);
        frames.push_back(response);
        frames.push_back(ring_request((e + n) % 2 == 0 ? own : (own + 1 + n) % 16, n, REG_SCRATCH, 1'b0, 32'h0));
      end
    end
    foreach (frames[i]) expected.push_back(ring_model.pass(frames[i]));
    ring_transfer(frames);
    ring_compare(expected, "responses");

    // Set the error and unused bits of requests
    note("ring: requests with the error and unused bits set");
    frames.delete();
    expected.delete();
    for (int e = 0; e < 16; e++) begin
      for (int bits = 1; bits < 8; bits++) begin
        logic [51:0] request;
        request = ring_request(e, (e + bits) % 8, bits % 2 == 1 ? REG_SCRATCH : REG_IDENTITY, bits >= 4, model.random_word());
        request[47:46] = 2'(bits >> 1);
        request[44] = bits[0];
        frames.push_back(request);
      end
    end
    foreach (frames[i]) expected.push_back(ring_model.pass(frames[i]));
    ring_transfer(frames);
    ring_compare(expected, "error and unused bits");

    // Send random frames with idle slots, each idle slot carrying a scratch write for this engine
    note("ring: 600 slots of mixed frames with idle slots among them");
    frames.delete();
    expected.delete();
    for (int i = 0; i < 600; i++) begin
      if (model.random_below(10) == 0) begin
        frames.push_back(ring_request(own, model.random_below(5), REG_SCRATCH, 1'b1, 32'hDEAD_0000 + i));
        idle.push_back(1'b1);
      end else begin
        frames.push_back(mixed_frame());
        idle.push_back(1'b0);
        expected.push_back(ring_model.pass(frames[i]));
      end
    end
    for (int n = 0; n <= TOP_NODE; n++) begin
      frames.push_back(ring_request(own, n, REG_SCRATCH, 1'b0, 32'h0));
      idle.push_back(1'b0);
      expected.push_back(ring_model.pass(frames[frames.size() - 1]));
    end
    ring_transfer_spaced(frames, idle);
    ring_compare(expected, "mixed frames");
    for (int i = 0; i < ring_sent.size(); i++) begin
      if (i > 0 && ring_sent_cycle[i] == ring_sent_cycle[i - 1]) fail("ring: two frames sent in one ring cycle");
    end

    if (engines_seen != 16'hFFFF) fail($sformatf("ring: engine numbers seen 0x%04h, not all 16", engines_seen));
    for (int n = 0; n <= TOP_NODE; n++) begin
      ring_expect(n, REG_SCRATCH, 1'b1, 32'hA5A5_0000 + n, 1'b0, 32'hA5A5_0000 + n, "scratch restored");
    end
  endtask

  // Send one frame a ring cycle across a ring reset and check what leaves the engine
  // With ring_rst_n set low at the negedge of cycle L and high at that of cycle H, the synchronised reset is active
  // at the rising edges L+1 to H+2. A frame put on ring_in at cycle C passes the edges C+1 to C+5, so the frames of
  // cycles L-4 to H+1 are lost and the frame of H+2 is the first taken. The frame of L-5 already stands on ring_out
  // when the reset falls, and leaves. Without falls, the reset is already low and only its release is driven.
  task automatic ring_reset_window(ring_engine_model ring_model, bit falls, int lead, int low_cycles, int tail,
                                   logic [51:0] first_frame, string what);
    logic [51:0] frames [$];
    longint sent [$];
    logic [51:0] expected [$];
    longint expected_cycle [$];
    longint low_at;
    longint high_at;
    int lost;
    int mismatches;
    bit reset_applied;
    ring_seen.delete();
    ring_seen_cycle.delete();
    ring_ignore = 1'b0;
    low_at = -1000;
    for (int i = 0; i < lead + low_cycles + tail; i++) begin
      @(negedge ring_clk);
      if (falls && i == lead) begin
        ring_rst_n = 1'b0;
        low_at = ring_cycle;
      end
      if (i == (falls ? lead + low_cycles : lead)) begin
        ring_rst_n = 1'b1;
        high_at = ring_cycle;
      end
      if (i == (falls ? lead + low_cycles : lead) + 2) frames.push_back(first_frame);
      else frames.push_back(mixed_frame(i < (falls ? lead + low_cycles : lead)));
      ring_in_valid = 1'b1;
      ring_in_data = frames[i];
      sent.push_back(ring_cycle);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_ignore = 1'b1;

    // Work out what must leave the engine
    lost = 0;
    reset_applied = 1'b0;
    foreach (frames[i]) begin
      if (sent[i] >= low_at - 4 && sent[i] <= high_at + 1) begin
        lost++;
      end else begin
        if (sent[i] > high_at && !reset_applied) begin
          ring_model.ring_reset();
          reset_applied = 1'b1;
        end
        expected.push_back(ring_model.pass(frames[i]));
        expected_cycle.push_back(sent[i] + 5);
      end
    end
    if (lost == 0) fail($sformatf("ring %s: no frame met the reset", what));

    mismatches = 0;
    if (ring_seen.size() != expected.size()) begin
      fail($sformatf("ring %s: %0d frames left the engine, %0d expected (%0d sent, %0d lost to the reset)", what,
                     ring_seen.size(), expected.size(), frames.size(), lost));
    end
    foreach (expected[i]) begin
      if (i < ring_seen.size() && (ring_seen[i] !== expected[i] || ring_seen_cycle[i] != expected_cycle[i])) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("ring %s: expected %s at ring cycle %0d, seen %s at %0d", what, frame_text(expected[i]),
                         expected_cycle[i], frame_text(ring_seen[i]), ring_seen_cycle[i]));
        end
      end
    end
    note($sformatf("ring %s: %0d frames sent, %0d lost to the reset, %0d checked", what, frames.size(), lost,
                   expected.size()));
  endtask

  // Resets

  task automatic power_up();
    longint start;
    // Fall before the first clock edge, so the reset synchronisers clear whatever state the power-up left
    #(clk_period_ns / 8.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tob_ignore = 1'b1;
    ring_ignore = 1'b1;
    model.core_reset(suppress_ring);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_ignore = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    tob_ignore = 1'b0;
    start = cycle;
    while (!feed_tready && cycle - start < 5000) @(negedge clk);
    if (!feed_tready) begin
      fail("feed_tready never rose after reset");
      finish_run();
    end
    note($sformatf("reset released, feed_tready high after %0d cycles", cycle - start));
  endtask

  // Assert rst_n alone; the bench forgets every beat in flight
  task automatic core_reset_assert();
    feed_abort = 1'b1;
    @(negedge clk);
    #(clk_period_ns / 4.0);
    feed_abort = 1'b0;
    tob_ignore = 1'b1;
    rst_n = 1'b0;
    model.core_reset(suppress_ring);
    repeat (4) @(negedge clk);
    tob_ignore = 1'b0;
  endtask

  bit expect_not_ready = 1'b0;

  always @(negedge clk) begin
    if (expect_not_ready && feed_tready) fail("feed_tready high while the core is in reset");
  end

  task automatic wait_ready(int limit = 5000);
    longint start;
    start = cycle;
    while (!feed_tready && cycle - start < limit) @(negedge clk);
    if (!feed_tready) begin
      fail("feed_tready stayed low");
      finish_run();
    end
  endtask

  // Traffic

  // Fill one side with levels from the worst up, so every add is a new best
  task automatic prefill(int series, bit side, int depth, int spacing);
    int index;
    logic [31:0] price;
    index = model.side_index(series, side);
    for (int i = depth - 1; i >= 0; i--) begin
      price = side ? base_price(series, side) + i * spacing : base_price(series, side) - i * spacing;
      if (model.find_level(index, price) < 0) send_update(OP_ADD, side, series, price, model.fresh_quantity(0), model.fresh_orders());
    end
  endtask

  // Send one add, modify or delete within max_depth levels of the best
  task automatic send_near(int series, int max_depth, int target_depth);
    logic [127:0] beat;
    if (model.near_update(series, max_depth, target_depth, sequence_next, beat)) begin
      send(beat);
      sequence_next += SEQUENCE_STRIDE;
    end
  endtask

  // Send a short chain of updates to one side, each touching what the one before wrote
  task automatic send_chain(int series);
    bit side;
    int index;
    side = model.random_below(2) == 1;
    index = model.side_index(series, side);
    if (model.book[index].size() < 4) begin
      send_update(OP_ADD, side, series, price_at_depth(index, side, 0), model.fresh_quantity(0), model.fresh_orders());
      send_update(OP_ADD, side, series, price_at_depth(index, side, 1), model.fresh_quantity(0), model.fresh_orders());
      return;
    end
    case (model.random_below(4))
      0: begin
        send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
        send_update(OP_MODIFY, side, series, model.book[index][0].price, model.fresh_quantity(0), model.fresh_orders());
      end
      1: begin
        send_update(OP_DELETE, side, series, model.book[index][1].price, 32'd0, 16'd0);
        send_update(OP_DELETE, side, series, model.book[index][1].price, 32'd0, 16'd0);
      end
      2: begin
        send_update(OP_ADD, side, series, price_at_depth(index, side, 1), model.fresh_quantity(0), model.fresh_orders());
        send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
        send_update(OP_MODIFY, side, series, model.book[index][1].price, model.fresh_quantity(0), model.fresh_orders());
      end
      default: begin
        send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
        send_update(OP_ADD, side, series, price_at_depth(index, side, 0), model.fresh_quantity(0), model.fresh_orders());
      end
    endcase
  endtask

  // Series of a partition used by random traffic
  function automatic int series_of(int partition, int count);
    return partition * 128 + model.random_below(count);
  endfunction

  task automatic prefill_partitions(bit [3:0] partitions, int count, int depth, int spacing);
    for (int d = 0; d < depth; d++) begin
      for (int s = 0; s < count; s++) begin
        for (int side = 0; side < 2; side++) begin
          for (int p = 0; p < PARTITIONS; p++) begin
            if (partitions[p]) begin
              logic [31:0] price;
              price = base_price(p * 128 + s, side[0]);
              price = side[0] ? price + (depth - 1 - d) * spacing : price - (depth - 1 - d) * spacing;
              send_update(OP_ADD, side[0], p * 128 + s, price, model.fresh_quantity(0), model.fresh_orders());
            end
          end
        end
      end
    end
  endtask

  // Delete every level from the best, so each node's content is reported
  task automatic drain_series(int series);
    for (int side = 0; side < 2; side++) begin
      int index;
      index = model.side_index(series, side[0]);
      while (model.book[index].size() > 0) begin
        send_update(OP_DELETE, side[0], series, model.book[index][0].price, model.random_word(), 16'(model.random_word()));
      end
    end
  endtask

  task automatic drain_partition(int partition);
    for (int s = partition * 128; s < partition * 128 + 128; s++) drain_series(s);
  endtask

  // Runs

  task automatic run_workload();
    int series_count = 64;
    longint first;
    longint last;
    int updates;
    real start_ns;
    real rate;
    int unsigned first_sequence;
    longint accepted;
    void'($value$plusargs("series=%d", series_count));
    note($sformatf("workload: filling %0d series a partition, 6 levels a side", series_count));
    prefill_partitions(4'b1111, series_count, 6, 64);
    wait_quiet();
    updates = 4000;
    note($sformatf("workload: %0d updates round robin, feed_tvalid held high", updates));
    start_ns = $realtime;
    first_sequence = sequence_next;
    accepted = feed_accepted;
    for (int i = 0; i < updates; i++) send_near(series_of(i % PARTITIONS, series_count), 4, 6);
    wait_feed_empty();
    first = accept_cycle[first_sequence];
    last = last_accept_cycle;
    updates = int'(feed_accepted - accepted);
    rate = (updates - 1) * 1000.0 / real'(last - first);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE engine_updates_per_kcycle %0d", longint'(rate));
    if (rate < 1000.0) fail($sformatf("engine took %0.1f updates per 1000 cycles", rate));
    wait_quiet();
    check_counters("workload");
  endtask

  task automatic run_partition_rate();
    longint first;
    longint last;
    int updates;
    int partition;
    longint header_before;
    longint bank_before;
    longint stalls_before;
    real rate;
    int unsigned first_sequence;
    longint accepted;
    partition = 1;
    read_identity();
    $display("FIGURE walk_contexts %0d", walk_contexts);
    note($sformatf("partition_rate: filling partition %0d, 64 series, 6 levels a side", partition));
    prefill_partitions(4'b0010, 64, 6, 64);
    wait_quiet();
    check_counters("after fill");
    header_before = snap_part[partition][PC_HEADER];
    bank_before = snap_part[partition][PC_BANK];
    stalls_before = snap_part[partition][PC_STALLS];
    updates = 3000;
    note($sformatf("partition_rate: %0d updates offered every cycle, within four levels of the best", updates));
    first_sequence = sequence_next;
    accepted = feed_accepted;
    for (int i = 0; i < updates; i++) send_near(series_of(partition, 64), 4, 6);
    wait_feed_empty();
    first = accept_cycle[first_sequence];
    last = last_accept_cycle;
    updates = int'(feed_accepted - accepted);
    rate = (updates - 1) * 1000.0 / real'(last - first);
    $display("FIGURE partition_updates_per_kcycle %0d", longint'(rate));
    if (rate < 31.25 * walk_contexts) fail($sformatf("partition rate %0.1f below %0.1f", rate, 31.25 * walk_contexts));
    wait_quiet();
    check_counters("partition_rate");
    $display("FIGURE header_utilisation_pct %0d",
             longint'(100.0 * real'(snap_part[partition][PC_HEADER] - header_before) / updates * rate / 1000.0));
    $display("FIGURE bank_utilisation_pct %0d",
             longint'(100.0 * real'(snap_part[partition][PC_BANK] - bank_before) / updates * rate / 1000.0 / 4.0));
    note($sformatf("partition_rate: %0.2f header and %0.2f bank accesses an update, %0d context-full stall cycles",
                   real'(snap_part[partition][PC_HEADER] - header_before) / updates,
                   real'(snap_part[partition][PC_BANK] - bank_before) / updates,
                   snap_part[partition][PC_STALLS] - stalls_before));
  endtask

  task automatic run_partial();
    int partition;
    longint span;
    partition = 2;
    read_identity();
    note($sformatf("partial: filling partition %0d", partition));
    prefill_partitions(4'b0100, 32, 6, 64);
    wait_quiet(200);
    feed_rate_permil = walk_contexts * 500 / 16;
    note($sformatf("partial: partition %0d offered %0d updates per 1000 cycles, three partitions idle", partition,
                   feed_rate_permil));
    $display("FIGURE partial_start_ns %0d", longint'($realtime));
    span = cycle;
    for (int i = 0; i < 1500; i++) send_near(series_of(partition, 32), 4, 6);
    wait_feed_empty();
    $display("FIGURE partial_end_ns %0d", longint'($realtime));
    note($sformatf("partial: 1500 updates in %0d cycles", cycle - span));
    feed_rate_permil = 1000;
    wait_quiet();
    check_counters("partial");
  endtask

  task automatic run_idle();
    longint start;
    for (int n = 0; n <= TOP_NODE; n++) ring_expect(n, REG_CLEAR, 1'b1, 32'h0, 1'b0, 32'h0, "counter clear");
    repeat (100) @(negedge clk);
    note("idle: no updates for 4000 cycles");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    start = cycle;
    while (cycle - start < 4000) begin
      @(negedge clk);
      if (!feed_tready) fail("feed_tready fell while idle");
      if (tob_tvalid) fail("tob_tvalid rose while idle");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_counters("idle");
    for (int p = 0; p < PARTITIONS; p++) begin
      if (snap_part[p][PC_STALLS] != 0 || snap_part[p][PC_HEADER] != 0 || snap_part[p][PC_BANK] != 0) begin
        fail($sformatf("idle: partition %0d counted %0d stalls, %0d header and %0d bank accesses", p,
                       snap_part[p][PC_STALLS], snap_part[p][PC_HEADER], snap_part[p][PC_BANK]));
      end
    end
  endtask

  task automatic run_deep_walks();
    note("deep_walks: filling 4 series a partition, 48 levels a side");
    prefill_partitions(4'b1111, 4, 48, 64);
    wait_quiet();
    check_counters("after fill");
    note("deep_walks: 1200 updates anywhere in the books, one in four failing");
    model.error_pct = 25;
    for (int i = 0; i < 1200; i++) send_near(series_of(i % PARTITIONS, 4), 60, 48);
    model.error_pct = 0;
    wait_quiet(600);
    check_counters("deep_walks");

    // Offer exactly as many deep walks as there are contexts, then one more; only the extra one may wait
    read_identity();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int extra = 0; extra < 2; extra++) begin
        longint stalls;
        counter_request("stalls before", 1);
        stalls = snap_part[p][PC_STALLS];
        for (int i = 0; i < walk_contexts + extra; i++) begin
          int index;
          index = model.side_index(p * 128 + i % 4, i % 8 >= 4);
          send_update(OP_MODIFY, i % 8 >= 4, p * 128 + i % 4, model.book[index][40 + i % 4].price,
                      model.fresh_quantity(0), model.fresh_orders());
        end
        wait_quiet(600);
        counter_request("stalls after", 1);
        stalls = snap_part[p][PC_STALLS] - stalls;
        if (extra == 0 && stalls != 0) fail($sformatf("partition %0d stalled %0d cycles with a context free", p, stalls));
        if (extra == 1 && stalls == 0) fail($sformatf("partition %0d took more walks than its %0d contexts", p, walk_contexts));
      end
    end
    note($sformatf("deep_walks: each partition took %0d deep walks at once and stalled the next", walk_contexts));
    note("deep_walks: deleting every level from the best");
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < 4; s++) drain_series(p * 128 + s);
    end
    wait_quiet();
    check_counters("after drain");
  endtask

  task automatic run_errors();
    int series;
    int index;
    logic [31:0] price;
    int ambiguous_before;
    note("errors: every class on every partition");
    for (int p = 0; p < PARTITIONS; p++) begin
      series = p * 128 + 17;
      prefill(series, BID, 4, 10);
      prefill(series, ASK, 4, 10);
      index = model.side_index(series, BID);
      send_update(OP_MODIFY, BID, series, model.book[index][0].price + 5, 32'd9, 16'd1);
      send_update(OP_DELETE, ASK, series, 32'd5, 32'd0, 16'd0);
      send_update(OP_ADD, BID, series, model.book[index][1].price, 32'd9, 16'd1);
      send_update(OP_ADD, BID, series, model.book[index][0].price, 32'd9, 16'd1);
      send_update(OP_RESERVED, BID, series, model.book[index][0].price, 32'd9, 16'd1);
      send_update(OP_RESERVED, ASK, series, 32'd0, 32'd0, 16'd0);
      send_update(OP_ADD, BID, series, model.book[index][0].price + 100, 32'd0, 16'd1);
      send_update(OP_ADD, BID, series, model.book[index][0].price, 32'd0, 16'd1);
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, 32'd0, 16'd1);
      send_update(OP_MODIFY, BID, series, 32'd3, 32'd0, 16'd1);
      // A delete with quantity and orders zero removes the best and reports the next
      send_update(OP_DELETE, BID, series, model.book[index][0].price, 32'd0, 16'd0);
      send_update(OP_DELETE, BID, series, model.book[index][1].price, 32'd0, 16'd0);
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, 32'd77, 16'd0);
    end
    wait_quiet();
    check_counters("error classes");

    note("errors: filling partition 3 to 1024 levels");
    for (int s = 384; s < 512; s++) begin
      if (s != 384 + 17) begin
        prefill(s, BID, 4, 8);
        prefill(s, ASK, 4, 8);
      end
    end
    series = 384 + 17;
    while (model.free_nodes(3) > 0) begin
      index = model.side_index(series, BID);
      send_update(OP_ADD, BID, series, price_at_depth(index, BID, model.book[index].size()), model.fresh_quantity(0), 16'd1);
    end
    wait_quiet();
    check_counters("partition 3 full");

    note("errors: adds with no free node");
    index = model.side_index(400, BID);
    send_update(OP_ADD, BID, 400, model.book[index][0].price + 1, 32'd5, 16'd1);
    send_update(OP_ADD, BID, 400, model.book[index][3].price - 1, 32'd5, 16'd1);
    send_update(OP_ADD, BID, 400, model.book[index][2].price, 32'd5, 16'd1);
    send_update(OP_ADD, ASK, 400, 32'd7, 32'd0, 16'd1);
    send_update(OP_MODIFY, ASK, 401, 32'd7, 32'd5, 16'd1);
    send_update(OP_MODIFY, BID, 400, model.book[index][0].price, 32'd55, 16'd1);
    wait_quiet();
    check_counters("no free node");

    note("errors: deletes and adds of other series with the free list empty");
    ambiguous_before = model.ambiguous_taken + model.ambiguous_failed;
    for (int round = 0; round < 48; round++) begin
      series = 384 + model.random_below(48);
      index = model.side_index(series, round % 2 == 1);
      if (model.book[index].size() > 0) begin
        send_update(OP_DELETE, round % 2 == 1, series, model.book[index][model.random_below(model.book[index].size())].price, 32'd0, 16'd0);
      end
      series = 448 + round;
      index = model.side_index(series, ASK);
      send_update(OP_ADD, ASK, series, model.book[index][0].price - 1, 32'd1000 + round, 16'd1, 1'b1);
    end
    wait_quiet();
    note($sformatf("errors: %0d ambiguous adds found a node, %0d failed", model.ambiguous_taken, model.ambiguous_failed));
    check_counters("free list exhaustion");

    note("errors: deleting every level of partition 3 and filling it again");
    drain_partition(3);
    wait_quiet();
    check_counters("partition 3 empty");
    for (int s = 384; s < 512; s++) begin
      prefill(s, ASK, 4, 5);
      prefill(s, BID, 4, 5);
    end
    wait_quiet();
    check_counters("partition 3 refilled");
    index = model.side_index(500, BID);
    send_update(OP_ADD, BID, 500, model.book[index][0].price + 1, 32'd5, 16'd1);
    drain_partition(3);
    wait_quiet();
    check_counters("partition 3 empty again");
  endtask

  task automatic run_backpressure();
    note("backpressure: filling 16 series a partition");
    prefill_partitions(4'b1111, 16, 4, 32);
    wait_quiet();
    tob_ready_pct = 50;
    model.same_quantity_pct = 25;
    model.error_pct = 5;
    note("backpressure: tob_tready random, with long stalls, a quarter of modifies keeping their quantity");
    fork
      begin
        for (int span = 0; span < 4; span++) begin
          repeat (500) @(negedge clk);
          tob_stall = 1'b1;
          repeat (200 + 150 * span) @(negedge clk);
          tob_stall = 1'b0;
        end
      end
      begin
        for (int i = 0; i < 3000; i++) begin
          send_near(series_of(model.random_below(PARTITIONS), 16), 1, 4);
        end
      end
    join
    tob_ready_pct = 100;
    wait_quiet();
    check_counters("backpressure");
    tob_ready_pct = 10;
    for (int i = 0; i < 400; i++) send_near(series_of(model.random_below(PARTITIONS), 16), 0, 4);
    wait_quiet();
    tob_ready_pct = 100;
    check_counters("slow receiver");
  endtask

  task automatic run_ring();
    logic [51:0] frames [$];
    longint first_values [0:PARTITIONS-1][0:PARTITION_COUNTERS-1];
    int series;
    int index;
    note("ring: identity, scratch and unused addresses of every node");
    read_identity();
    $display("FIGURE walk_contexts %0d", walk_contexts);
    for (int n = 0; n <= TOP_NODE; n++) begin
      ring_expect(n, REG_SCRATCH, 1'b0, 32'h0, 1'b0, 32'h0, "scratch after reset");
      ring_expect(n, REG_SCRATCH, 1'b1, 32'hA5A5_0000 + n, 1'b0, 32'hA5A5_0000 + n, "scratch write");
      ring_expect(n, REG_CLEAR, 1'b0, 32'h0, 1'b0, 32'h0, "counter clear read");
      ring_expect(n, REG_SNAPSHOT, 1'b0, 32'h0, 1'b0, 32'h0, "snapshot read");
      ring_expect(n, REG_COUNTERS, 1'b0, 32'h0, 1'b1, 32'h0, "counter before any snapshot");
      ring_expect(n, 8'h05, 1'b0, 32'h0, 1'b1, 32'h0, "unused address");
      ring_expect(n, 8'h0F, 1'b1, 32'h1234, 1'b1, 32'h0, "unused address write");
      ring_expect(n, 8'hFF, 1'b0, 32'h0, 1'b1, 32'h0, "unused address");
      ring_expect(n, n == TOP_NODE ? 8'h14 : 8'h1B, 1'b0, 32'h0, 1'b1, 32'h0, "address past the counters");
      ring_expect(n, REG_IDENTITY, 1'b1, 32'h1234_5678, 1'b1, 32'h0, "identity write");
      ring_expect(n, REG_COUNTERS + 1, 1'b1, 32'h1234_5678, 1'b1, 32'h0, "counter write");
    end
    read_identity();
    for (int p = 0; p < PARTITIONS; p++) ring_expect(p, REG_SUPPRESS, 1'b0, 32'h0, 1'b1, 32'h0, "no suppression enable");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 1'b0, 32'h1, "suppression enable after reset");
    run_engine_addressing();

    note("ring: back-to-back frames, foreign nodes and responses pass unchanged");
    frames.delete();
    for (int n = 0; n <= 7; n++) frames.push_back(ring_request(engine_number, n, REG_SCRATCH, 1'b0, 32'h0));
    for (int n = 0; n <= TOP_NODE; n++) begin
      frames.push_back(52'h0_2000_0000_0000 | ring_request(engine_number, n, REG_SCRATCH, 1'b1, 32'hBAD0_0000 + n));
    end
    frames.push_back(52'h0_3000_0000_0000 | ring_request(engine_number, TOP_NODE, REG_IDENTITY, 1'b0, 32'h0));
    frames.push_back(ring_request(engine_number, 2, REG_SCRATCH, 1'b1, 32'hFFFF_FFFF));
    frames.push_back(ring_request(engine_number, 2, REG_SCRATCH, 1'b0, 32'h0));
    ring_transfer(frames);
    for (int n = 0; n <= TOP_NODE; n++) begin
      if (ring_response[n][31:0] != 32'hA5A5_0000 + n || ring_response[n][44]) fail($sformatf("ring: scratch of node %0d", n));
    end
    if (ring_response[15][31:0] != 32'hFFFF_FFFF) fail("ring: scratch read right after its write");
    for (int n = 0; n <= TOP_NODE; n++) begin
      if (n != 2) ring_expect(n, REG_SCRATCH, 1'b0, 32'h0, 1'b0, 32'hA5A5_0000 + n, "scratch after passing responses");
    end

    note("ring: snapshot and counter clear");
    for (int p = 0; p < PARTITIONS; p++) prefill(p * 128 + 3, BID, 3, 16);
    wait_quiet();
    frames.delete();
    frames.push_back(ring_request(engine_number, 0, REG_SNAPSHOT, 1'b1, 32'h0));
    frames.push_back(ring_request(engine_number, 0, REG_COUNTERS, 1'b0, 32'h0));
    ring_transfer(frames);
    if (!ring_response[1][44]) fail("ring: counter read right after the snapshot write gave no error");
    check_counters("first snapshot");
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < PARTITION_COUNTERS; c++) first_values[p][c] = snap_part[p][c];
    end

    // A held snapshot must not be read once a new one has been asked for
    frames.delete();
    for (int n = 0; n <= TOP_NODE; n++) begin
      frames.push_back(ring_request(engine_number, n, REG_SNAPSHOT, 1'b1, 32'h0));
      frames.push_back(ring_request(engine_number, n, REG_COUNTERS, 1'b0, 32'h0));
    end
    ring_transfer(frames);
    for (int n = 0; n <= TOP_NODE; n++) begin
      if (!ring_response[2 * n + 1][44]) fail($sformatf("ring: node %0d gave the old snapshot after a snapshot write", n));
    end
    counter_request("fresh snapshot", 1);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < PARTITION_COUNTERS; c++) begin
        if (snap_part[p][c] != first_values[p][c]) fail($sformatf("ring: partition %0d counter 0x%02h moved while idle", p, c));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) prefill(p * 128 + 4, ASK, 2, 16);
    wait_quiet();
    counter_request("read", 2);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < PARTITION_COUNTERS; c++) begin
        if (snap_part[p][c] != first_values[p][c]) begin
          fail($sformatf("ring: partition %0d counter 0x%02h changed without a snapshot write", p, REG_COUNTERS + c));
        end
      end
    end
    check_counters("second snapshot");
    if (snap_part[0][PC_UPDATES] == first_values[0][PC_UPDATES]) fail("ring: second snapshot did not move");
    for (int n = 0; n <= TOP_NODE; n++) begin
      ring_expect(n, REG_CLEAR, 1'b1, 32'h0000_0007, 1'b0, 32'h0000_0007, "counter clear");
      model.clear_counters(n);
    end
    repeat (100) @(negedge clk);
    check_counters("after clear");

    note("ring: suppression enable off and on");
    series = 260;
    prefill(series, BID, 2, 16);
    wait_quiet();
    index = model.side_index(series, BID);
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off");
    suppress_ring = 1'b0;
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 1'b0, 32'h0, "suppression read");
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.book[index][0].quantity, 16'(i + 1));
      send_update(OP_MODIFY, BID, series, model.book[index][1].price, model.book[index][1].quantity, 16'(i + 1));
    end
    wait_quiet();
    check_counters("suppression off");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'hFFFF_FFFF, 1'b0, 32'hFFFF_FFFF, "suppression on");
    suppress_ring = 1'b1;
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 1'b0, 32'h1, "suppression read");
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.book[index][0].quantity, 16'(i + 9));
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity), 16'(i + 9));
    end
    wait_quiet();
    check_counters("suppression on");
    if (snap_top[TC_SUPPRESSED] != 6) fail("ring: suppressed results not counted");

    // Suppress on both top-of-book macros at once: results of even and odd series queue up behind a stalled
    // receiver, so the merge meets both macros free when it lets go
    note("ring: suppressed results of even and odd series together");
    for (int s = 0; s < 8; s++) prefill(s * 64 + 5 + (s % 2), BID, 1, 16);
    wait_quiet();
    tob_stall = 1'b1;
    for (int i = 0; i < 96; i++) begin
      series = (i % 8) * 64 + 5 + (i % 2);
      index = model.side_index(series, BID);
      if (i < 8) begin
        send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity),
                    16'(i));
      end else begin
        send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.book[index][0].quantity, 16'(i));
      end
    end
    repeat (300) @(negedge clk);
    tob_stall = 1'b0;
    wait_quiet();
    check_counters("suppression on both macros");
  endtask

  task automatic run_core_reset();
    longint start;
    int index;
    note("core_reset: books in partitions 2 and 3, then traffic to 0 and 1 only");
    prefill_partitions(4'b1100, 8, 4, 16);
    prefill_partitions(4'b0011, 16, 4, 16);

    // Put a level on the last header row of every partition, which initialisation clears last
    for (int p = 0; p < PARTITIONS; p++) begin
      send_update(OP_ADD, ASK, p * 128 + 127, base_price(p * 128 + 127, ASK), 32'd7, 16'd1);
    end
    wait_quiet();
    check_counters("before reset");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off again");
    suppress_ring = 1'b0;
    for (int n = 0; n <= TOP_NODE; n++) ring_expect(n, REG_SCRATCH, 1'b1, 32'h600D_0000 + n, 1'b0, 32'h600D_0000 + n, "scratch");
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b0;
    for (int i = 0; i < 300; i++) send_near(series_of(model.random_below(2), 16), 4, 4);
    repeat (150) @(negedge clk);

    note("core_reset: rst_n alone in mid-traffic");
    core_reset_assert();
    expect_not_ready = 1'b1;
    for (int n = 0; n <= TOP_NODE; n++) begin
      ring_expect(n, REG_COUNTERS, 1'b0, 32'h0, 1'b1, 32'h0, "counter read in core reset");
      ring_expect(n, REG_SCRATCH, 1'b0, 32'h0, 1'b0, 32'h600D_0000 + n, "scratch in core reset");
    end
    ring_expect(0, REG_SNAPSHOT, 1'b1, 32'h1, 1'b1, 32'h0, "snapshot write in core reset");
    ring_expect(TOP_NODE, REG_CLEAR, 1'b1, 32'h1, 1'b1, 32'h0, "counter clear write in core reset");

    // Offer a beat before feed_tready rises, so it is taken in the first ready cycle
    send_update(OP_ADD, BID, 256 + 1, 32'd777, 32'd5, 16'd1);
    @(negedge ring_clk);
    rst_n = 1'b1;
    expect_not_ready = 1'b0;
    start = cycle;
    ring_expect(TOP_NODE, REG_IDENTITY, 1'b0, 32'h0, 1'b0, TOP_IDENTITY, "identity right after core reset");
    ring_expect(0, REG_COUNTERS, 1'b0, 32'h0, 1'b1, 32'h0, "counter right after core reset");
    while (!feed_tready && cycle - start < 5000) @(negedge clk);
    if (!feed_tready) begin
      fail("feed_tready stayed low after core reset");
      finish_run();
    end
    @(negedge clk);
    #(clk_period_ns / 4.0);
    if (feed_queue.size() != 0 || accept_cycle[sequence_next - SEQUENCE_STRIDE] != cycle) fail("first beat not taken in the first ready cycle");
    note($sformatf("core_reset: feed_tready high %0d cycles after release", cycle - start));
    wait_quiet();
    ring_expect(0, REG_COUNTERS, 1'b0, 32'h0, 1'b1, 32'h0, "counter before a fresh snapshot");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 1'b0, 32'h0, "suppression kept over core reset");
    check_counters("after core reset");

    note("core_reset: partitions 2 and 3 start empty");
    for (int p = 2; p < PARTITIONS; p++) begin
      for (int s = 0; s < 8; s++) begin
        send_update(OP_DELETE, BID, p * 128 + s, base_price(p * 128 + s, BID), 32'd0, 16'd0);
        send_update(OP_MODIFY, ASK, p * 128 + s, base_price(p * 128 + s, ASK), 32'd5, 16'd1);
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      send_update(OP_MODIFY, ASK, p * 128 + 127, base_price(p * 128 + 127, ASK), 32'd5, 16'd1);
    end
    prefill(384 + 1, ASK, 3, 16);
    index = model.side_index(384 + 1, ASK);
    send_update(OP_MODIFY, ASK, 384 + 1, model.book[index][0].price, model.book[index][0].quantity, 16'd3);
    send_update(OP_MODIFY, BID, 256 + 1, 32'd777, 32'd5, 16'd4);
    for (int i = 0; i < 300; i++) send_near(series_of(2 + model.random_below(2), 8), 4, 4);
    wait_quiet();
    check_counters("traffic after core reset");

    // Flip the parity of configuration writes, so one of the two resets meets each parity
    note("core_reset: second reset with everything idle");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off once more");
    repeat (20) @(negedge ring_clk);
    core_reset_assert();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    note("core_reset: one level in and out of every series");
    for (int s = 0; s < SERIES; s++) begin
      send_update(OP_ADD, s[0], s, base_price(s, s[0]), model.fresh_quantity(0), 16'd1);
      send_update(OP_ADD, !s[0], s, base_price(s, !s[0]), model.fresh_quantity(0), 16'd1);
    end
    for (int s = 0; s < SERIES; s++) send_update(OP_DELETE, s[0], s, base_price(s, s[0]), 32'd0, 16'd0);
    wait_quiet();
    check_counters("every series");

    note("core_reset: suppression still off after the second reset");
    for (int s = 0; s < SERIES; s += 37) begin
      index = model.side_index(s, !s[0]);
      send_update(OP_MODIFY, !s[0], s, model.book[index][0].price, model.book[index][0].quantity, 16'd9);
    end
    wait_quiet();
    check_counters("suppression after the second reset");

    // The ring must see a core reset even when it is shorter than one ring cycle, at any phase of ring_clk
    note("core_reset: rst_n low for two cycles, at four phases of the ring clock");
    for (int phase = 0; phase < 4; phase++) begin
      counter_request("before a short reset", 1);
      @(posedge ring_clk);
      repeat (1 + 2 * phase) @(negedge clk);
      rst_n = 1'b0;
      model.core_reset(suppress_ring);
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      wait_ready();
      repeat (10) @(negedge ring_clk);
      for (int n = 0; n <= TOP_NODE; n++) ring_expect(n, REG_COUNTERS, 1'b0, 32'h0, 1'b1, 32'h0, "counter after a short reset");
    end
    send_update(OP_ADD, BID, 300, base_price(300, BID), 32'd40, 16'd1);
    send_update(OP_MODIFY, BID, 300, base_price(300, BID), 32'd40, 16'd2);
    wait_quiet();
    check_counters("after a short reset");
    for (int i = 0; i < 200; i++) send_near(series_of(model.random_below(PARTITIONS), 8), 4, 4);
    wait_quiet();
    check_counters("after second core reset");
  endtask

  task automatic run_ring_reset();
    int index;
    int series;
    ring_engine_model ring_model;
    note("ring_reset: configuration and traffic");
    read_identity();
    prefill_partitions(4'b1111, 8, 4, 16);
    wait_quiet();
    for (int n = 0; n <= TOP_NODE; n++) ring_expect(n, REG_SCRATCH, 1'b1, 32'hBEEF_0000 + n, 1'b0, 32'hBEEF_0000 + n, "scratch");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off");
    suppress_ring = 1'b0;
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b0;
    check_counters("before ring reset");

    note("ring_reset: ring_rst_n alone in mid-traffic");
    fork
      begin
        for (int i = 0; i < 1500; i++) send_near(series_of(model.random_below(PARTITIONS), 8), 4, 4);
      end
      begin
        repeat (300) @(negedge clk);

        // Run mixed frames through the reset, the first taken after it a read of the top's scratch
        ring_model = new(engine_number, walk_contexts);
        for (int n = 0; n <= TOP_NODE; n++) ring_model.scratch[n] = 32'hBEEF_0000 + n;
        ring_model.suppress = 1'b0;
        suppress_ring = 1'b1;
        ring_reset_window(ring_model, 1'b1, 12, 8, 10, ring_request(engine_number, TOP_NODE, REG_SCRATCH, 1'b0, 32'h0),
                          "reset in mid-traffic");
        ring_ignore = 1'b0;
        for (int n = 0; n <= TOP_NODE; n++) begin
          ring_expect(n, REG_SCRATCH, 1'b0, 32'h0, 1'b0, 32'h0, "scratch after ring reset");
          ring_expect(n, REG_COUNTERS + 1, 1'b0, 32'h0, 1'b1, 32'h0, "counter before a snapshot");
        end
        ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 1'b0, 32'h1, "suppression after ring reset");
      end
    join
    wait_quiet();
    model.suppress_core = 1'b1;
    check_counters("after ring reset");

    // Complete results while the ring is held in reset: the core keeps its copy, suppression off
    note("ring_reset: the core keeps its configuration while the ring is in reset");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 1'b0, 32'h0, "suppression off");
    suppress_ring = 1'b0;
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b0;
    @(negedge ring_clk);
    ring_ignore = 1'b1;
    ring_rst_n = 1'b0;
    suppress_ring = 1'b1;
    for (int s = 0; s < 8; s++) begin
      index = model.side_index(s * 64 + 2, ASK);
      if (model.book[index].size() == 0) send_update(OP_ADD, ASK, s * 64 + 2, base_price(s * 64 + 2, ASK), 32'd3, 16'd1);
      send_update(OP_MODIFY, ASK, s * 64 + 2, model.book[index][0].price, model.book[index][0].quantity, 16'd7);
    end
    wait_quiet(100);

    // The first frame taken after the release is a request for another engine, which must pass unchanged
    ring_reset_window(ring_model, 1'b0, 6, 0, 10,
                      ring_request((engine_number + 1) % 16, TOP_NODE, REG_SCRATCH, 1'b1, 32'h0BAD_0000),
                      "release");
    ring_ignore = 1'b0;
    repeat (20) @(negedge ring_clk);
    model.suppress_core = 1'b1;

    note("ring_reset: the core suppresses again");
    series = 3;
    index = model.side_index(series, BID);
    for (int i = 0; i < 4; i++) send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.book[index][0].quantity, 16'(i + 20));
    send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity), 16'd30);
    wait_quiet();
    check_counters("suppression after ring reset");
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < 8; s++) drain_series(p * 128 + s);
    end
    wait_quiet();
    check_counters("books drained");
  endtask

  // Replay one case file of the model; the bench model must agree with every expected beat
  task automatic run_case_file(string name);
    logic [131:0] lines [0:8191];
    string path;
    int count;
    int index;
    logic [127:0] word;
    for (int i = 0; i < 8192; i++) lines[i] = '0;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, lines);
    if (lines[0][131:128] != CASE_RESET) begin
      fail($sformatf("case %s: file missing or not a case file", path));
      return;
    end
    count = 0;
    index = 0;
    while (index < 8192 && lines[index][131:128] != CASE_END) begin
      word = lines[index][127:0];
      case (lines[index][131:128])
        CASE_RESET: begin
          core_reset_assert();
          repeat (10) @(negedge clk);
          rst_n = 1'b1;
          wait_ready();
        end
        CASE_UPDATE: begin
          if (model.last_beats.size() != 0) fail($sformatf("case %s line %0d: bench model expects %s", name, index + 2,
                                                         tob_text(model.last_beats[0])));
          model.last_beats.delete();
          send(word);
          count++;
        end
        CASE_EXPECT: begin
          if (model.last_beats.size() == 0 || model.last_beats[0] != word) begin
            fail($sformatf("case %s line %0d: model expects %s, bench model does not", name, index + 2, tob_text(word)));
          end
          if (model.last_beats.size() != 0) void'(model.last_beats.pop_front());
        end
        CASE_QUIET: begin
          wait_quiet(200);
          counter_request("case", 1);
        end
        CASE_COUNTER: begin
          int node;
          int register;
          longint value;
          node = int'(word[42:40]);
          register = int'(word[39:32]) - 16;
          value = node == TOP_NODE ? snap_top[register] : snap_part[node][register];
          if (value != longint'(word[31:0])) begin
            fail($sformatf("case %s: node %0d counter 0x%02h is %0d, model says %0d", name, node, word[39:32], value, word[31:0]));
          end
        end
        default: fail($sformatf("case %s line %0d: unknown kind", name, index + 2));
      endcase
      index++;
    end
    note($sformatf("case %s: %0d updates replayed", name, count));
  endtask

  // Leave the feed idle for some cycles after the beats already queued
  task automatic feed_gap(int cycles);
    if (cycles == 0) return;
    wait_feed_empty();
    repeat (cycles) @(negedge clk);
  endtask

  // Directed cases from the counterexamples of the protocol models
  task automatic run_protocol_cases();
    int first;
    int second;
    int index;
    int filled;

    note("races: 24 adds walking one hop further each, into a partition idle since reset");
    repeat (400) @(negedge clk);
    index = model.side_index(5, BID);
    for (int i = 0; i < 24; i++) begin
      send_update(OP_ADD, BID, 5, base_price(5, BID) - 32'(i) * 8, model.fresh_quantity(0), model.fresh_orders());
    end
    wait_quiet(200);
    check_counters("24 adds");
    drain_series(5);
    wait_quiet(100);

    note("races: a delete and an add of another series at 0 to 6 cycles apart, both orders");
    first = 256 + 1;
    second = 256 + 2;
    send_update(OP_ADD, ASK, first, base_price(first, ASK), model.fresh_quantity(0), 16'd1);
    wait_quiet(100);
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        if (order == 0) begin
          send_update(OP_DELETE, ASK, first, model.book[model.side_index(first, ASK)][0].price, 32'd0, 16'd0);
          feed_gap(gap);
          send_update(OP_ADD, ASK, second, base_price(second, ASK) - 32'(gap), model.fresh_quantity(0), 16'd1);
        end else begin
          send_update(OP_ADD, ASK, second, base_price(second, ASK) - 32'(gap), model.fresh_quantity(0), 16'd1);
          feed_gap(gap);
          send_update(OP_DELETE, ASK, first, model.book[model.side_index(first, ASK)][0].price, 32'd0, 16'd0);
        end
        wait_quiet(100);
        check_counters($sformatf("delete and add %0d cycles apart", gap));
        {first, second} = {second, first};
      end
    end

    note("races: adds of new best levels interleaved with deletes, 0 to 6 cycles apart");
    filled = 256 + 3;
    prefill(filled, BID, 40, 8);
    wait_quiet(100);
    for (int gap = 0; gap <= 6; gap++) begin
      for (int round = 0; round < 5; round++) begin
        int empty;
        empty = 256 + 8 + gap * 5 + round;
        index = model.side_index(filled, BID);
        send_update(OP_ADD, ASK, empty, base_price(empty, ASK), model.fresh_quantity(0), 16'd1);
        feed_gap(gap);
        send_update(OP_DELETE, BID, filled, model.book[index][model.random_below(model.book[index].size())].price,
                    32'd0, 16'd0);
      end
      wait_quiet(100);
      check_counters($sformatf("adds and deletes %0d cycles apart", gap));
    end

    note("races: add, modify and delete of one level in consecutive cycles, each side");
    for (int side = 0; side < 2; side++) begin
      send_update(OP_ADD, side[0], 384 + 7, base_price(384 + 7, side[0]), 32'd10, 16'd1);
      send_update(OP_MODIFY, side[0], 384 + 7, base_price(384 + 7, side[0]), 32'd11, 16'd2);
      send_update(OP_DELETE, side[0], 384 + 7, base_price(384 + 7, side[0]), 32'd0, 16'd0);
    end
    wait_quiet(100);
    check_counters("add, modify and delete");
  endtask

  task automatic run_races();
    string cases [$] = '{"delete_zero", "error_classes", "best_moves", "alternation", "node_reuse", "free_list_burst",
                         "suppression", "field_limits"};
    int series;
    int other;
    int index;
    int partition;
    bit side;
    run_forwarding();
    foreach (cases[i]) run_case_file(cases[i]);
    model.last_beats.delete();
    check_counters("after case files");
    core_reset_assert();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    run_protocol_cases();

    note("races: same-series updates right after a delete of the best");
    prefill_partitions(4'b0010, 4, 8, 16);
    wait_quiet();
    for (int round = 0; round < 120; round++) begin
      series = 128 + model.random_below(4);
      side = model.random_below(2) == 1;
      index = model.side_index(series, side);
      if (model.book[index].size() < 3) begin
        prefill(series, side, 8, 16);
        continue;
      end
      send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
      case (model.random_below(4))
        0: send_update(OP_MODIFY, side, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity), 16'd2);
        1: send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
        2: send_update(OP_ADD, side, series, price_at_depth(index, side, 0), model.fresh_quantity(0), 16'd3);
        default: send_update(OP_ADD, side, series, price_at_depth(index, side, 1), model.fresh_quantity(0), 16'd3);
      endcase
      if (model.random_below(2) == 1) send_update(OP_MODIFY, side, series, model.book[index][0].price, model.fresh_quantity(0), 16'd4);
    end
    wait_quiet();
    check_counters("best moves");

    note("races: chains of updates on four series under full load of the banks");
    prefill_partitions(4'b0010, 16, 6, 16);
    wait_quiet();
    for (int step = 0; step < 1500; step++) begin
      if (step % 2 == 0) begin
        send_near(series_of(1, 16), 4, 6);
      end else begin
        send_chain(128 + model.random_below(4));
      end
    end
    wait_quiet();
    check_counters("chains under load");

    note("races: add and delete alternating at the best");
    for (int round = 0; round < 60; round++) begin
      series = 128 + (round % 4);
      index = model.side_index(series, BID);
      send_update(OP_ADD, BID, series, price_at_depth(index, BID, 0), model.fresh_quantity(0), 16'd1);
      send_update(OP_DELETE, BID, series, model.book[index][0].price, 32'd0, 16'd0);
    end
    wait_quiet();
    check_counters("alternation");

    note("races: deletes and adds of other series with few free nodes");
    partition = 0;
    for (int s = 0; s < 128; s++) begin
      prefill(s, BID, 4, 16);
      prefill(s, ASK, 3, 16);
    end
    while (model.free_nodes(partition) > 24) begin
      index = model.side_index(model.random_below(128), ASK);
      send_update(OP_ADD, ASK, index / 2, price_at_depth(index, ASK, model.book[index].size()), model.fresh_quantity(0), 16'd1);
    end
    wait_quiet();
    check_counters("partition 0 nearly full");
    for (int round = 0; round < 40; round++) begin
      // Interleave up to eight deletes and adds while every add is sure of a node
      int adds;
      adds = 0;
      for (int step = 0; step < 16; step++) begin
        series = model.random_below(128);
        side = model.random_below(2) == 1;
        index = model.side_index(series, side);
        if ((model.random_below(2) == 1 || adds >= model.free_nodes(partition) - 1) && model.book[index].size() > 1) begin
          send_update(OP_DELETE, side, series, model.book[index][model.random_below(model.book[index].size())].price, 32'd0, 16'd0);
        end else if (adds < model.free_nodes(partition) - 1) begin
          send_update(OP_ADD, side, series, price_at_depth(index, side, model.random_below(2)), model.fresh_quantity(0), 16'd1);
          adds++;
        end
      end
      wait_quiet(60);
    end
    check_counters("free list bursts");

    // Keep 40 to 72 nodes free, so no add can depend on a delete still in flight
    note("races: bursts of deletes and adds back to back, free list refills racing pushes");
    for (int burst = 0; burst < 200; burst++) begin
      bit deleting;
      deleting = model.free_nodes(partition) < 40 || (model.free_nodes(partition) < 72 && burst % 2 == 0);
      for (int step = 0; step < 6; step++) begin
        series = model.random_below(128);
        side = model.random_below(2) == 1;
        index = model.side_index(series, side);
        if (deleting && model.book[index].size() > 1) begin
          send_update(OP_DELETE, side, series, model.book[index][model.random_below(model.book[index].size())].price,
                      32'd0, 16'd0);
        end else if (!deleting) begin
          send_update(OP_ADD, side, series, price_at_depth(index, side, model.random_below(3)), model.fresh_quantity(0),
                      16'd1);
        end
      end
    end
    wait_quiet();
    check_counters("free list churn");

    note("races: the freed node taken by another series with the free list empty");
    while (model.free_nodes(partition) > 0) begin
      index = model.side_index(model.random_below(64), BID);
      send_update(OP_ADD, BID, index / 2, price_at_depth(index, BID, model.book[index].size()), model.fresh_quantity(0), 16'd1);
    end
    wait_quiet();
    check_counters("partition 0 full");
    for (int round = 0; round < 32; round++) begin
      series = model.random_below(64);
      index = model.side_index(series, BID);
      send_update(OP_DELETE, BID, series, model.book[index][round % 2 == 0 ? 0 : 1].price, 32'd0, 16'd0);
      other = 64 + round;
      index = model.side_index(other, ASK);
      send_update(OP_ADD, ASK, other, price_at_depth(index, ASK, 0), model.fresh_quantity(0), 16'd1, 1'b1);
      if (round % 4 == 3) wait_quiet(100);
    end
    wait_quiet();
    note($sformatf("races: %0d ambiguous adds found a node, %0d failed", model.ambiguous_taken, model.ambiguous_failed));
    check_counters("freed nodes");
    drain_partition(0);
    drain_partition(1);
    wait_quiet();
    check_counters("books drained");
  endtask

  task automatic measure_best_latency(logic [1:0] opcode, bit side, int series, output int latency);
    int index;
    logic [31:0] price;
    index = model.side_index(series, side);
    repeat (200) @(negedge clk);
    last_latency = -1;
    case (opcode)
      OP_MODIFY: send_update(OP_MODIFY, side, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity), 16'd1);
      OP_DELETE: send_update(OP_DELETE, side, series, model.book[index][0].price, 32'd0, 16'd0);
      default: send_update(OP_ADD, side, series, price_at_depth(index, side, 0), model.fresh_quantity(0), 16'd1);
    endcase
    wait_quiet(50);
    latency = last_latency;
  endtask

  task automatic run_latency();
    int first_latency [0:2];
    int latency;
    int worst;
    int index;
    logic [31:0] sequence_number;
    longint present;
    note("latency: updates at the best of an idle engine");
    prefill_partitions(4'b1111, 2, 4, 16);
    wait_quiet();
    worst = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int op = 0; op < 3; op++) begin
        measure_best_latency(op[1:0], p[0], p * 128 + 1, latency);
        note($sformatf("latency: partition %0d opcode %0d: %0d cycles", p, op, latency));
        if (latency < 0) fail("latency: no beat");
        if (latency > worst) worst = latency;

        // The plan's latency table gives 10 edges for an add or modify at the best and 13 for a delete of the best
        if (latency != ((op == 2) ? 13 : 10)) fail($sformatf("latency: partition %0d opcode %0d took %0d cycles, not as planned", p, op, latency));

        // The four copies of the partition are one design, so they must agree
        if (p == 0) first_latency[op] = latency;
        else if (latency != first_latency[op]) fail($sformatf("latency of partition %0d differs from partition 0", p));
      end
    end
    $display("FIGURE best_update_latency_cycles %0d", worst);
    if (worst > 14) fail($sformatf("best update latency %0d above 14 cycles", worst));

    note("latency: nine isolated updates to one partition, then one more");
    index = model.side_index(128, BID);
    for (int i = 0; i < 9; i++) begin
      send_update(OP_MODIFY, BID, 128, model.book[index][2].price, model.fresh_quantity(0), 16'(i));
      repeat (120) @(negedge clk);
    end
    present = cycle;
    send_update(OP_MODIFY, BID, 128, model.book[index][3].price, model.fresh_quantity(0), 16'd10);
    sequence_number = sequence_next - SEQUENCE_STRIDE;
    while (feed_queue.size() > 0 && cycle - present < 200) @(negedge clk);
    if (!accept_cycle.exists(sequence_number) || accept_cycle[sequence_number] - present > 4) fail("tenth isolated update not taken at once");

    note("latency: eight updates back to back into an idle partition, then a ninth");
    wait_quiet(400);
    index = model.side_index(256, ASK);
    for (int i = 0; i < 9; i++) send_update(OP_MODIFY, ASK, 256, model.book[index][3].price, model.fresh_quantity(0), 16'(i));
    wait_feed_empty(400);
    sequence_number = sequence_next - 9 * SEQUENCE_STRIDE;
    for (int i = 1; i < 8; i++) begin
      if (accept_cycle[sequence_number + i * SEQUENCE_STRIDE] != accept_cycle[sequence_number] + i) begin
        fail("eight updates not taken back to back");
      end
    end
    if (accept_cycle[sequence_number + 8 * SEQUENCE_STRIDE] - accept_cycle[sequence_number] > 64) fail("ninth update waited too long");

    note("latency: one isolated beat, then idle");
    wait_quiet(100);
    check_counters("before single beat");
    send_update(OP_ADD, ASK, 128 + 1, price_at_depth(model.side_index(128 + 1, ASK), ASK, 2), model.fresh_quantity(0), 16'd1);
    repeat (400) @(negedge clk);
    check_counters("single beat");

    note("latency: merge fairness with partitions 0 and 2 on one macro");
    for (int s = 0; s < 8; s++) begin
      prefill(2 * s, BID, 2, 16);
      prefill(256 + 2 * s, BID, 2, 16);
      prefill(384 + 2 * s + 1, BID, 2, 16);
    end
    wait_quiet();
    tob_stall = 1'b1;
    for (int i = 0; i < 60; i++) begin
      int series;
      case (i % 3)
        0: series = 2 * ((i / 3) % 8);
        1: series = 256 + 2 * ((i / 3) % 8);
        default: series = 384 + 2 * ((i / 3) % 8) + 1;
      endcase
      index = model.side_index(series, BID);
      send_update(OP_MODIFY, BID, series, model.book[index][0].price, model.fresh_quantity(model.book[index][0].quantity), 16'(i));
    end
    repeat (40) @(negedge clk);
    fairness_on = 1'b1;
    fairness_last = cycle;
    tob_stall = 1'b0;
    wait_quiet(100);
    fairness_on = 1'b0;
    note($sformatf("latency: partition 2 waited at most %0d cycles and %0d beats of partition 0",
                   fairness_worst_gap, fairness_worst_others));
    if (fairness_worst_gap > 16) fail($sformatf("partition 2 waited %0d cycles between beats", fairness_worst_gap));
    if (fairness_worst_others > 4) fail($sformatf("partition 2 waited behind %0d beats", fairness_worst_others));
    check_counters("latency");
  endtask

  // Series of one partition for the forwarding pairs, six for each case and spacing, and the reader series whose
  // walks keep the banks busy, from the partition's first series. Cases d and e run twelve pairs for each spacing, on
  // both sides of their six series. The cases run in each partition in turn, because a fault may sit in one copy only.
  localparam int FORWARD_UNLINK = 0;
  localparam int FORWARD_FREED = 20;
  localparam int FORWARD_TAKER = 40;
  localparam int FORWARD_BEST = 60;
  localparam int FORWARD_THRICE = 78;
  localparam int FORWARD_READER = 96;
  localparam int FORWARD_READERS = 10;
  localparam int FORWARD_TWICE = 106;
  localparam int FORWARD_PAIRS = 6;

  // Case e sends its reader walks from the sixth reader series on. Found by trial: in that order the walks hold
  // banks 1 and 2 while the case's three writes wait, in every partition; no order tried fills a queue in bank 0 or 3.
  localparam int FORWARD_E_FIRST_READER = 5;
  int forward_base = 128;

  // Walk every reader series to its tail with a modify that fails as absent, so the banks are read and not written
  task automatic send_walkers(int first = 0);
    for (int r = 0; r < FORWARD_READERS; r++) begin
      int series;
      int index;
      series = forward_base + FORWARD_READER + (first + r) % FORWARD_READERS;
      index = model.side_index(series, BID);
      send_update(OP_MODIFY, BID, series, model.book[index][model.book[index].size() - 1].price - 8, 32'd5, 16'd1);
    end
  endtask

  // Leave the given number of idle feed cycles after the beats already queued
  task automatic feed_spacing(int spacing);
    if (spacing == 0) return;
    wait_feed_empty();
    repeat (spacing - 1) @(negedge clk);
  endtask

  // Send one pair of a case and return the idle feed cycles seen between its first two beats
  task automatic forward_pair(int kind, int spacing, int pair, output int seen);
    int series;
    int other;
    int index;
    int other_index;
    bit side;
    logic [31:0] price;
    logic [31:0] first_sequence;
    case (kind)
      // Unlink the level behind the best, then walk the same side over the rewritten links. A bank drains a queued
      // write in its first cycle without a read, and the series' next context reads no earlier than the second cycle
      // after the commit, so the pair meets the queued writes only while reader walks hold the banks.
      0: begin
        series = forward_base + FORWARD_UNLINK + spacing * FORWARD_PAIRS + pair;
        index = model.side_index(series, BID);
        send_walkers();
        send_update(OP_DELETE, BID, series, model.book[index][1].price, 32'd0, 16'd0);
        first_sequence = sequence_next - SEQUENCE_STRIDE;
        feed_spacing(spacing);
        if (pair % 2 == 0) begin
          send_update(OP_DELETE, BID, series, model.book[index][0].price, 32'd0, 16'd0);
        end else begin
          send_update(OP_MODIFY, BID, series, model.book[index][1].price,
                      model.fresh_quantity(model.book[index][1].quantity), 16'd2);
        end
      end

      // Free a node to the list head and pop another series' node in the cycle the delete commits, so that the
      // refill reads the freed node at once; the pair for each spacing is chosen to meet that cycle
      1: begin
        series = forward_base + FORWARD_FREED + spacing * FORWARD_PAIRS + pair;
        other = forward_base + FORWARD_TAKER + spacing * FORWARD_PAIRS + pair;
        index = model.side_index(series, BID);
        other_index = model.side_index(other, BID);
        case (spacing)
          0: send_update(OP_DELETE, ASK, series, model.book[model.side_index(series, ASK)][0].price, 32'd0, 16'd0);
          1: send_update(OP_DELETE, BID, series, model.book[index][0].price, 32'd0, 16'd0);
          default: send_update(OP_DELETE, BID, series, model.book[index][1].price, 32'd0, 16'd0);
        endcase
        first_sequence = sequence_next - SEQUENCE_STRIDE;
        feed_spacing(spacing);
        case (spacing)
          0: send_update(OP_ADD, BID, other, price_at_depth(other_index, BID, 0), model.fresh_quantity(0), 16'd3);
          1: send_update(OP_ADD, ASK, other, model.book[model.side_index(other, ASK)][0].price + 8,
                         model.fresh_quantity(0), 16'd3);
          default: send_update(OP_ADD, BID, other, price_at_depth(other_index, BID, 1), model.fresh_quantity(0), 16'd3);
        endcase
      end

      // Delete the best and add a new best on the same side. The freed node goes to the list head, and the refill
      // after the add's pop reads it, again later than a quiet bank keeps the write.
      2: begin
        series = forward_base + FORWARD_BEST + spacing * FORWARD_PAIRS + pair;
        index = model.side_index(series, BID);
        send_walkers();
        send_update(OP_DELETE, BID, series, model.book[index][0].price, 32'd0, 16'd0);
        first_sequence = sequence_next - SEQUENCE_STRIDE;
        feed_spacing(spacing);
        send_update(OP_ADD, BID, series, price_at_depth(index, BID, 0), model.fresh_quantity(0), 16'd3);
      end

      // Modify the best twice, add a new best, which reads the old best and writes it back with a new previous link,
      // and delete the new best, which reports the old best. Both modify writes stay queued only while reader walks
      // hold the old best's bank. A capture of the older write, or of both ORed, reports quantity 5 or 15, not 10.
      3: begin
        series = forward_base + FORWARD_TWICE + spacing * FORWARD_PAIRS + pair / 2;
        side = pair % 2 == 1;
        index = model.side_index(series, side);
        send_walkers();
        send_update(OP_MODIFY, side, series, model.book[index][0].price, 32'h5, 16'h5);
        first_sequence = sequence_next - SEQUENCE_STRIDE;
        feed_spacing(spacing);
        send_update(OP_MODIFY, side, series, model.book[index][0].price, 32'hA, 16'hA);
        price = price_at_depth(index, side, 0);
        send_update(OP_ADD, side, series, price, model.fresh_quantity(0), 16'd3);
        send_update(OP_DELETE, side, series, price, 32'd0, 16'd0);
      end

      // As case d with a third modify, so that the add's read can meet a full queue of writes to its row. Only the
      // youngest write (quantity 20) may reach the row; the two youngest ORed report 30, all three 31.
      default: begin
        series = forward_base + FORWARD_THRICE + spacing * FORWARD_PAIRS + pair / 2;
        side = pair % 2 == 1;
        index = model.side_index(series, side);
        send_walkers(FORWARD_E_FIRST_READER);
        send_update(OP_MODIFY, side, series, model.book[index][0].price, 32'h5, 16'h5);
        first_sequence = sequence_next - SEQUENCE_STRIDE;
        feed_spacing(spacing);
        send_update(OP_MODIFY, side, series, model.book[index][0].price, 32'hA, 16'hA);
        send_update(OP_MODIFY, side, series, model.book[index][0].price, 32'h14, 16'h14);
        price = price_at_depth(index, side, 0);
        send_update(OP_ADD, side, series, price, model.fresh_quantity(0), 16'd3);
        send_update(OP_DELETE, side, series, price, 32'd0, 16'd0);
      end
    endcase
    wait_quiet(kind == 1 ? 12 : 50);
    seen = int'(accept_cycle[first_sequence + SEQUENCE_STRIDE] - accept_cycle[first_sequence]) - 1;
  endtask

  task automatic run_forwarding();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      forward_base = partition * 128;
      note($sformatf("forwarding: partition %0d", partition));
      run_forwarding_partition(partition);
    end
  endtask

  task automatic run_forwarding_partition(int partition);
    string kinds [0:4] = '{"a", "b", "c", "d", "e"};
    int seen;
    int pairs;

    // Fill each case's series in a block of its own. Five, seven, ten or seventeen nodes a series turn the banks of
    // the levels from one series to the next, so the readers, which walk in step, spread over the four banks.
    note($sformatf("forwarding: filling partition %0d", partition));
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) prefill(forward_base + FORWARD_UNLINK + s, BID, 5, 16);
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) begin
      prefill(forward_base + FORWARD_FREED + s, ASK, 1, 16);
      prefill(forward_base + FORWARD_FREED + s, BID, 6, 16);
    end
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) begin
      prefill(forward_base + FORWARD_TAKER + s, ASK, 1, 16);
      prefill(forward_base + FORWARD_TAKER + s, BID, 6, 16);
    end
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) prefill(forward_base + FORWARD_BEST + s, BID, 5, 16);
    for (int r = 0; r < FORWARD_READERS; r++) prefill(forward_base + FORWARD_READER + r, BID, 17, 16);
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) begin
      prefill(forward_base + FORWARD_TWICE + s, BID, 5, 16);
      prefill(forward_base + FORWARD_TWICE + s, ASK, 5, 16);
    end
    wait_quiet();

    // Each pair has a window of its own; the forwarding monitor counts by these notes. Case e's series are filled
    // after the other cases, so that its nodes leave the earlier cases' allocations as they were.
    for (int kind = 0; kind < 5; kind++) begin
      if (kind == 4) begin
        for (int s = 0; s < 3 * FORWARD_PAIRS; s++) begin
          prefill(forward_base + FORWARD_THRICE + s, BID, 5, 16);
          prefill(forward_base + FORWARD_THRICE + s, ASK, 7, 16);
        end
        wait_quiet();
      end
      pairs = kind >= 3 ? 2 * FORWARD_PAIRS : FORWARD_PAIRS;
      for (int spacing = 0; spacing <= 2; spacing++) begin
        for (int pair = 0; pair < pairs; pair++) begin
          note($sformatf("forwarding window %s spacing %0d pair %0d", kinds[kind], spacing, pair));
          forward_pair(kind, spacing, pair, seen);
          note("forwarding window closed");
          if (seen != spacing) fail($sformatf("forwarding: case %s pair %0d sent %0d cycles apart, not %0d",
                                               kinds[kind], pair, seen, spacing));
        end
      end
    end

    // A stale row leaves wrong links or a wrong list head behind, which the deletes from the best bring out
    note("forwarding: draining the books of the pairs");
    for (int s = 0; s < 3 * FORWARD_PAIRS; s++) begin
      drain_series(forward_base + FORWARD_UNLINK + s);
      drain_series(forward_base + FORWARD_FREED + s);
      drain_series(forward_base + FORWARD_TAKER + s);
      drain_series(forward_base + FORWARD_BEST + s);
      drain_series(forward_base + FORWARD_TWICE + s);
      drain_series(forward_base + FORWARD_THRICE + s);
    end
    wait_quiet();
    check_counters("forwarding");
  endtask

  // Main

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.seed(seed);

    // The ring reset run takes its engine number from the seed, the others 5, unless +engine gives one
    if (test_name == "ring_reset") engine_number = seed % 16;
    void'($value$plusargs("engine=%d", engine_number));
    $display("run %s, seed %0d, engine number %0d", test_name, seed, engine_number);

    // Allow about three times a run's normal length
    case (test_name)
      "races": limit = 200000;
      "deep_walks": limit = 120000;
      "errors", "ring", "core_reset": limit = 80000;
      "forwarding": limit = 100000;
      default: limit = 40000;
    endcase
    fork
      begin
        wait (cycle > limit);
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "partition_rate": run_partition_rate();
      "partial": run_partial();
      "idle": run_idle();
      "deep_walks": run_deep_walks();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "races": run_races();
      "latency": run_latency();
      "forwarding": run_forwarding();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(100);
    if (tob_ignored != 0) note($sformatf("%0d beats ignored around resets", tob_ignored));
    finish_run();
  end

endmodule
