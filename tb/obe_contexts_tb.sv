// Glaucous-OBE walk context testbench

`timescale 1ns / 1ps

module obe_contexts_tb;

  import obe_tb_pkg::*;

  // Book shape: one side of a series for each context, deep enough that a burst holds every context at once
  localparam int DEPTH = 32;
  localparam int SPACING = 16;
  localparam int TARGET = 24;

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
  int engine_number = 3;
  logic ring_in_valid = 1'b0;
  logic [51:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [51:0] ring_out_data;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(14'd0),
    .scan_out()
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
  string test_name = "contexts";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint feed_accepted = 0;
  longint tob_beats = 0;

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

  // Feed driver

  logic [127:0] feed_queue [$];
  bit feed_take = 1'b0;
  int unsigned sequence_next = 32'h0000_3000;

  always @(negedge clk) begin
    if (feed_take) begin
      void'(feed_queue.pop_front());
      feed_accepted++;
    end
    if (feed_tvalid && !feed_take) begin
      // hold the waiting beat
    end else if (feed_queue.size() > 0) begin
      feed_tvalid = 1'b1;
      feed_tdata = feed_queue[0];
    end else begin
      feed_tvalid = 1'b0;
      feed_tdata = {model.random_word(), model.random_word(), model.random_word(), model.random_word()};
    end
    feed_take = feed_tvalid && feed_tready;
  end

  task automatic send_update(logic [1:0] opcode, bit side, int series, logic [31:0] price, logic [31:0] quantity,
                             logic [15:0] orders);
    logic [127:0] beat;
    string message;
    while (feed_queue.size() >= 48) @(negedge clk);
    beat = update_beat(opcode, side, series, price, quantity, orders, sequence_next);
    sequence_next += 32'h9E37_79B9;
    message = model.feed(beat, 1'b0);
    if (message != "") fail(message);
    feed_queue.push_back(beat);
  endtask

  // Top-of-book monitor
  bit tob_check = 1'b0;

  always @(negedge clk) begin
    string message;
    tob_tready = tob_check;
    if (tob_check && tob_tvalid) begin
      tob_beats++;
      message = model.check_beat(tob_tdata);
      if (message != "") fail(message);
    end
  end

  // Wait until the feed is empty and every expected beat has left, then let the walks finish
  task automatic wait_quiet(int settle);
    longint start;
    string report;
    int missing;
    start = cycle;
    while ((feed_queue.size() > 0 || feed_tvalid || model.expected_required > 0) && cycle - start < 20000) begin
      @(negedge clk);
    end
    if (feed_queue.size() > 0 || feed_tvalid) fail($sformatf("feed stalled with %0d beats waiting", feed_queue.size()));
    repeat (settle) @(negedge clk);
    missing = model.close_expected(report);
    if (missing > 0) fail($sformatf("%0d beats never left:%s", missing, report));
  endtask

  // Register ring

  logic [51:0] ring_seen [$];
  logic [51:0] ring_response [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) ring_seen.push_back(ring_out_data);
  end

  // Send frames in consecutive ring cycles and keep what leaves the ring
  task automatic ring_transfer(logic [51:0] frames [$]);
    longint deadline;
    ring_seen.delete();
    foreach (frames[i]) begin
      @(negedge ring_clk);
      ring_in_data = frames[i];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    deadline = ring_cycle + 12;
    while (ring_seen.size() < frames.size() && ring_cycle < deadline) @(negedge ring_clk);
    if (ring_seen.size() != frames.size()) begin
      fail($sformatf("ring: %0d frames sent, %0d left the ring", frames.size(), ring_seen.size()));
    end
    ring_response = ring_seen;
    while (ring_response.size() < frames.size()) ring_response.push_back(52'hF_FFFF_FFFF_FFFF);
  endtask

  int walk_contexts = 0;

  task automatic read_identity();
    logic [51:0] frames [$];
    int contexts;
    for (int p = 0; p < PARTITIONS; p++) frames.push_back(ring_request(engine_number, p, REG_IDENTITY, 1'b0, 32'h0));
    ring_transfer(frames);
    for (int p = 0; p < PARTITIONS; p++) begin
      contexts = int'((ring_response[p][31:0] - PARTITION_IDENTITY) >> 8);
      if (ring_response[p][44] || ring_response[p][31:20] != 12'h0B1 || contexts < 12 || contexts > 20) begin
        fail($sformatf("ring: partition %0d identity 0x%08h", p, ring_response[p][31:0]));
        finish_run();
      end
      if (p == 0) walk_contexts = contexts;
      else if (contexts != walk_contexts) fail($sformatf("ring: partition %0d has %0d contexts", p, contexts));
    end
  endtask

  longint snap_part [0:PARTITIONS-1][0:PARTITION_COUNTERS-1];
  longint snap_top [0:TOP_COUNTERS-1];

  // Write the snapshot register of every node, poll until each answers, then read every counter
  task automatic read_counters();
    logic [51:0] frames [$];
    bit pending [0:TOP_NODE];
    int polls;
    int k;
    for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(engine_number, n, REG_SNAPSHOT, 1'b1, 32'h1));
    ring_transfer(frames);
    for (int n = 0; n <= TOP_NODE; n++) pending[n] = 1'b1;
    polls = 0;
    while ((pending[0] || pending[1] || pending[2] || pending[3] || pending[4]) && polls < 12) begin
      frames.delete();
      for (int n = 0; n <= TOP_NODE; n++) frames.push_back(ring_request(engine_number, n, REG_COUNTERS, 1'b0, 32'h0));
      ring_transfer(frames);
      for (int n = 0; n <= TOP_NODE; n++) begin
        if (!ring_response[n][44]) pending[n] = 1'b0;
      end
      polls++;
    end
    for (int n = 0; n <= TOP_NODE; n++) begin
      if (pending[n]) fail($sformatf("ring: node %0d never answered after its snapshot", n));
    end

    frames.delete();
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

  function automatic string counter_name(int c);
    case (c)
      PC_UPDATES: return "updates";
      PC_RESULTS: return "results";
      PC_ABSENT: return "absent level";
      PC_DUPLICATE: return "duplicate level";
      PC_NO_FREE: return "no free node";
      PC_RESERVED: return "reserved opcode";
      default: return "zero quantity";
    endcase
  endfunction

  function automatic bit counters_differ();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c <= PC_ZERO; c++) begin
        if (snap_part[p][c] != model.part_count[p][c]) return 1'b1;
      end
      if (snap_part[p][PC_FREE_NODES] != model.free_nodes(p)) return 1'b1;
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (snap_top[c] != model.top_count[c]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Compare every event counter and the free-node count with the model. A failed update leaves no beat, so a
  // difference is read again on fresh snapshots for up to 3,000 cycles before it counts.
  task automatic check_counters(string where);
    read_counters();
    for (int attempt = 0; attempt < 6 && counters_differ(); attempt++) begin
      repeat (500) @(negedge clk);
      read_counters();
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c <= PC_ZERO; c++) begin
        if (snap_part[p][c] != model.part_count[p][c]) begin
          fail($sformatf("%s: partition %0d %s counter %0d, expected %0d", where, p, counter_name(c),
                         snap_part[p][c], model.part_count[p][c]));
        end
      end
      if (snap_part[p][PC_FREE_NODES] != model.free_nodes(p)) begin
        fail($sformatf("%s: partition %0d free nodes %0d, expected %0d", where, p, snap_part[p][PC_FREE_NODES],
                       model.free_nodes(p)));
      end
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      if (snap_top[c] != model.top_count[c]) begin
        fail($sformatf("%s: top counter %0d is %0d, expected %0d", where, c, snap_top[c], model.top_count[c]));
      end
    end
    note($sformatf("%s: counters checked", where));
  endtask

  // Resets

  task automatic power_up();
    longint start;
    // Fall before the first clock edge, so the reset synchronisers clear whatever state the power-up left
    #(clk_period_ns / 8.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model.core_reset(1'b1);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    tob_check = 1'b1;
    start = cycle;
    while (!feed_tready && cycle - start < 5000) @(negedge clk);
    if (!feed_tready) begin
      fail("feed_tready never rose after reset");
      finish_run();
    end
    note($sformatf("reset released, feed_tready high after %0d cycles", cycle - start));
  endtask

  // Bursts

  localparam int KIND_TAIL = 0;
  localparam int KIND_GAP = 1;
  localparam int KIND_DUPLICATE = 2;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_TAIL: return "modifies and deletes past the worst level";
      KIND_GAP: return "modifies and deletes between two deep levels";
      default: return "adds at a deep level";
    endcase
  endfunction

  // Series s of a partition holds one side only, bids for even s and asks for odd s
  function automatic int series_of(int partition, int s);
    return partition * 128 + s;
  endfunction

  // Build a book of DEPTH levels on one side of walk_contexts series in every partition, each add a new best
  task automatic fill_books();
    logic [31:0] price;
    bit side;
    note($sformatf("contexts: filling %0d series a partition, %0d levels on one side", walk_contexts, DEPTH));
    for (int level = DEPTH - 1; level >= 0; level--) begin
      for (int s = 0; s < walk_contexts; s++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          side = s % 2 == 1;
          price = side ? base_price(series_of(p, s), side) + level * SPACING
                       : base_price(series_of(p, s), side) - level * SPACING;
          send_update(OP_ADD, side, series_of(p, s), price, model.fresh_quantity(0), model.fresh_orders());
        end
      end
    end
    wait_quiet(300);
  endtask

  // One failing update of the kind on series s, which walks at least TARGET levels; the opcode alternates in
  // pairs so that both sides see both opcodes
  task automatic send_failing(int kind, int partition, int s, int position);
    int series;
    bit side;
    logic [1:0] opcode;
    logic [31:0] price;
    series = series_of(partition, s);
    side = s % 2 == 1;
    opcode = (position / 2 + kind) % 2 == 0 ? OP_MODIFY : OP_DELETE;
    case (kind)
      KIND_TAIL: begin
        price = model.price_of(series, side, DEPTH - 1);
        price = side ? price + 5 : price - 5;
      end
      KIND_GAP: begin
        price = model.price_of(series, side, TARGET);
        price = side ? price + SPACING / 2 : price - SPACING / 2;
      end
      default: begin
        opcode = OP_ADD;
        price = model.price_of(series, side, TARGET);
      end
    endcase
    if (model.depth_of(series, side) != DEPTH) begin
      fail($sformatf("bench: series %0d has %0d levels, not %0d", series, model.depth_of(series, side), DEPTH));
    end
    send_update(opcode, side, series, price, model.fresh_quantity(0), model.fresh_orders());
  endtask

  // Offer every partition one update a context and one more, back to back. Each walks long enough that the
  // contexts fill in order, so the last context takes the last update but one, and the extra update must stall.
  task automatic run_burst(int kind);
    longint stalls [0:PARTITIONS-1];
    note($sformatf("contexts: %0d %s a partition", walk_contexts + 1, kind_name(kind)));
    read_counters();
    for (int p = 0; p < PARTITIONS; p++) stalls[p] = snap_part[p][PC_STALLS];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i <= walk_contexts; i++) send_failing(kind, p, i % walk_contexts, i);
    end
    wait_quiet(600);
    check_counters(kind_name(kind));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (snap_part[p][PC_STALLS] == stalls[p]) begin
        fail($sformatf("%s: partition %0d never had all %0d contexts busy", kind_name(kind), p, walk_contexts));
      end
    end
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.seed(seed);
    $display("run %s, seed %0d, engine number %0d", test_name, seed, engine_number);

    fork
      begin
        wait (cycle > 60000);
        fail("watchdog: run still going after 60000 cycles");
        finish_run();
      end
    join_none

    power_up();
    if (test_name != "contexts") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    read_identity();
    fill_books();
    check_counters("after fill");
    for (int kind = KIND_TAIL; kind <= KIND_DUPLICATE; kind++) run_burst(kind);
    finish_run();
  end

endmodule
