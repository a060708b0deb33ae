// Glaucous-OBE reset edge testbench

`timescale 1ns / 1ps

module obe_reset_edges_tb;

  import obe_tb_pkg::*;

  localparam int ENGINE = 6;

  // Clocks and resets
  // Run the ring clock at 10.034 ns, so that its phase against clk drifts at every +period_ns; a 10 ns ring clock
  // would stay locked to a 1.0 ns clk.
  real clk_period_ns = 1.111;
  real ring_half_ns = 5.017;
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
  logic tob_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [51:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [51:0] ring_out_data;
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
    .ring_in_engine_number(4'(ENGINE)),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(14'd0),
    .scan_out(scan_out)
  );

  // Port values seen by each rising edge of clk
  logic edge_rst_n = 1'b1;
  logic edge_feed_valid = 1'b0;
  logic edge_feed_ready = 1'b0;
  logic [127:0] edge_feed_data = '0;
  logic edge_tob_valid = 1'b0;
  logic edge_tob_ready = 1'b0;
  logic [127:0] edge_tob_data = '0;

  // Sample the ports in the clock process, just ahead of the edge, so that the bench sees what the engine's
  // registers see even when rst_n moves between edges.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      edge_rst_n = rst_n;
      edge_feed_valid = feed_tvalid;
      edge_feed_ready = feed_tready;
      edge_feed_data = feed_tdata;
      edge_tob_valid = tob_tvalid;
      edge_tob_ready = tob_tready;
      edge_tob_data = tob_tdata;
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(3.3);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Run settings
  string test_name = "";
  int seed = 1;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  obe_scoreboard model = new();

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s: %0d errors, %0d updates transferred, %0d beats checked, %0d resets, %0d cycles", test_name,
             errors, feed_transfers, tob_beats, core_resets, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_error);
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Keep the first reason on one line for the verdict
  function automatic string one_line(string text);
    string line;
    bit skip;
    line = "";
    skip = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\n") begin
        line = {line, "; "};
        skip = 1'b1;
      end else if (!(skip && text[i] == " ")) begin
        line = {line, $sformatf("%c", text[i])};
        skip = 1'b0;
      end
    end
    return line;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = one_line(message);
    if (errors <= 30) $display("ERROR [%0d] %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= 60 && !finished) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  // Edge monitor

  event edge_done;
  bit judging = 1'b0;
  bit ready_watch = 1'b0;
  bit feed_taken = 1'b0;
  bit reset_fell = 1'b0;
  bit tob_waiting = 1'b0;
  logic [127:0] tob_waiting_data = '0;
  longint feed_transfers = 0;
  longint tob_beats = 0;
  int core_resets = 0;

  always @(negedge rst_n) reset_fell = 1'b1;

  always @(posedge clk) begin
    string message;
    cycle = cycle + 1;

    // Check the edges taken in reset
    if (judging && !edge_rst_n) begin
      if (edge_tob_valid) begin
        fail($sformatf("tob_tvalid high at a rising edge with rst_n low%s: %s",
                       edge_tob_ready ? ", beat transferred" : "", tob_text(edge_tob_data)));
      end
      if (ready_watch && edge_feed_ready) fail("feed_tready high at a rising edge with rst_n low");
      if (edge_feed_valid && edge_feed_ready) begin
        fail($sformatf("update transferred at a rising edge with rst_n low: %s", update_text(edge_feed_data)));
      end
    end

    // Check the waiting beat
    if (judging && tob_waiting && edge_rst_n && !reset_fell) begin
      if (!edge_tob_valid) fail($sformatf("tob_tvalid withdrawn while %s waited", tob_text(tob_waiting_data)));
      else if (edge_tob_data !== tob_waiting_data) begin
        fail($sformatf("tob_tdata changed from %s to %s while it waited", tob_text(tob_waiting_data),
                       tob_text(edge_tob_data)));
      end
    end

    // Take a feed transfer into the model
    if (judging && edge_feed_valid && edge_feed_ready) begin
      feed_taken = 1'b1;
      feed_transfers++;
      message = model.feed(edge_feed_data, 1'b0);
      if (message != "") fail(message);
    end

    // Check a beat that left
    if (judging && edge_tob_valid && edge_tob_ready && edge_rst_n) begin
      tob_beats++;
      message = model.check_beat(edge_tob_data);
      if (message != "") fail(message);
    end

    tob_waiting = edge_rst_n && edge_tob_valid && !edge_tob_ready;
    tob_waiting_data = edge_tob_data;
    reset_fell = 1'b0;
    -> edge_done;
  end

  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  // Feed driver

  localparam int STREAM_OFF = 0;
  localparam int STREAM_BEATS = 1;
  localparam int STREAM_QUIET = 2;

  // Advance sequence numbers by an odd stride, so that none repeats within a run
  localparam int unsigned SEQUENCE_STRIDE = 32'h9E37_79B9;

  logic [127:0] feed_queue [$];
  int stream = STREAM_OFF;
  int stream_series [$];
  int unsigned sequence_next = 32'h0000_2000;

  // Park an add on the data lines while feed_tvalid is low, which the engine must ignore
  logic [127:0] feed_idle = update_beat(OP_ADD, ASK, 5, 32'd1234, 32'd1, 16'd1, 32'd0);

  function automatic logic [31:0] take_sequence();
    logic [31:0] value;
    value = sequence_next;
    sequence_next += SEQUENCE_STRIDE;
    return value;
  endfunction

  // Build an update that gives no result: a change behind the best, or a modify of an absent level
  function automatic logic [127:0] quiet_update();
    int series;
    bit side;
    int size;
    int depth;
    logic [31:0] price;
    series = stream_series[model.random_below(stream_series.size())];
    side = model.random_below(2) == 1;
    size = model.depth_of(series, side);
    if (size > 0 && size < 8 && model.random_below(2) == 0) begin
      price = model.price_at_depth(series, side, 1 + model.random_below(size));
      if (price != 0 && model.find_level(model.side_index(series, side), price) < 0) begin
        return update_beat(OP_ADD, side, series, price, model.fresh_quantity(0), model.fresh_orders(), take_sequence());
      end
    end
    if (size > 1) begin
      depth = 1 + model.random_below(size - 1);
      price = model.price_of(series, side, depth);
      if (size > 3 && model.random_below(3) == 0) begin
        return update_beat(OP_DELETE, side, series, price, 32'd0, 16'd0, take_sequence());
      end
      return update_beat(OP_MODIFY, side, series, price, model.fresh_quantity(model.quantity_of(series, side, depth)),
                         model.fresh_orders(), take_sequence());
    end
    price = model.price_at_depth(series, side, size);
    return update_beat(OP_MODIFY, side, series, price, 32'd5, 16'd1, take_sequence());
  endfunction

  // Build an update near the best of a random series
  function automatic logic [127:0] near_update();
    logic [127:0] beat;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (model.near_update(stream_series[model.random_below(stream_series.size())], 2, 4, sequence_next, beat)) begin
        void'(take_sequence());
        return beat;
      end
    end
    return quiet_update();
  endfunction

  // Present the next update at the falling edge; the stream keeps feed_tvalid high in every cycle
  always @(negedge clk) begin
    logic valid;
    logic [127:0] data;
    valid = feed_tvalid && !feed_taken;
    data = feed_tdata;
    feed_taken = 1'b0;
    if (!valid) begin
      if (feed_queue.size() > 0) begin
        data = feed_queue.pop_front();
        valid = 1'b1;
      end else if (stream == STREAM_BEATS) begin
        data = near_update();
        valid = 1'b1;
      end else if (stream == STREAM_QUIET) begin
        data = quiet_update();
        valid = 1'b1;
      end else begin
        data = feed_idle;
      end
    end
    feed_tdata = data;
    feed_tvalid = valid;
  end

  task automatic send_update(logic [1:0] opcode, bit side, int series, logic [31:0] price, logic [31:0] quantity,
                             logic [15:0] orders);
    feed_queue.push_back(update_beat(opcode, side, series, price, quantity, orders, take_sequence()));
  endtask

  // Top-of-book receiver
  bit tob_hold = 1'b0;
  int tob_ready_pct = 100;

  always @(negedge clk) begin
    tob_tready = !tob_hold && (tob_ready_pct >= 100 || model.random_below(100) < tob_ready_pct);
  end

  // Wait for the feed to drain and every expected beat to leave
  task automatic wait_beats(string what, longint limit, int settle = 0);
    longint start;
    string report;
    int missing;
    start = cycle;
    while ((feed_queue.size() > 0 || feed_tvalid || stream != STREAM_OFF) && cycle - start < limit) @(negedge clk);
    if (feed_queue.size() > 0 || feed_tvalid) begin
      fail($sformatf("%s: feed stalled, %0d updates waiting, feed_tready %b", what, feed_queue.size() + 1,
                     feed_tready));
      finish_run();
    end
    while (model.expected_required > 0 && cycle - start < limit) @(negedge clk);
    repeat (settle) @(negedge clk);
    missing = model.close_expected(report);
    if (missing > 0) fail($sformatf("%s: %0d beats missing after %0d cycles%s", what, missing, cycle - start, report));
  endtask

  task automatic wait_quiet(string what);
    wait_beats(what, 5000, 100);
  endtask

  // Run a stream until the engine has taken the given number of updates
  task automatic run_stream(int kind, longint count);
    longint target;
    target = feed_transfers + count;
    stream = kind;
    while (feed_transfers < target) @(negedge clk);
    stream = STREAM_OFF;
  endtask

  task automatic wait_ready(string what);
    longint start;
    start = cycle;
    while (!feed_tready && cycle - start < 2000) @(negedge clk);
    if (!feed_tready) begin
      fail($sformatf("%s: feed_tready still low %0d cycles after the release", what, cycle - start));
      finish_run();
    end
    note($sformatf("%s: feed_tready high %0d cycles after the release", what, cycle - start));
  endtask

  // Register ring

  // Park a write of suppression enable on the data lines while ring_in_valid is low, which no node may take
  localparam logic [51:0] RING_IDLE = {4'(ENGINE), 48'h0C04_0000_0001};

  bit ring_watch = 1'b0;
  logic [51:0] ring_seen [$];
  longint ring_seen_cycle [$];
  logic [51:0] ring_frames [$];
  logic [51:0] ring_responses [$];

  always @(negedge ring_clk) begin
    if (ring_watch && ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
      ring_seen_cycle.push_back(ring_cycle);
    end
  end

  // Send ring_frames in consecutive ring cycles and collect the responses in ring_responses
  task automatic ring_transfer();
    longint sent_cycle [$];
    longint deadline;
    logic [51:0] request;
    logic [51:0] response;
    foreach (ring_seen[i]) fail($sformatf("ring: unrequested frame %s", frame_text(ring_seen[i])));
    ring_seen.delete();
    ring_seen_cycle.delete();
    ring_responses.delete();
    foreach (ring_frames[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_frames[i];
      sent_cycle.push_back(ring_cycle);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = RING_IDLE;
    deadline = ring_cycle + 10;
    while (ring_seen.size() < ring_frames.size() && ring_cycle < deadline) @(negedge ring_clk);
    repeat (2) @(negedge ring_clk);
    if (ring_seen.size() != ring_frames.size()) begin
      fail($sformatf("ring: %0d frames sent, %0d left the engine", ring_frames.size(), ring_seen.size()));
    end
    foreach (ring_frames[i]) begin
      request = ring_frames[i];
      response = i < ring_seen.size() ? ring_seen[i] : 52'hF_FFFF_FFFF_FFFF;
      if (i < ring_seen.size() && ring_seen_cycle[i] - sent_cycle[i] != 5) begin
        fail($sformatf("ring: %s took %0d ring cycles", frame_text(request), ring_seen_cycle[i] - sent_cycle[i]));
      end
      if (i < ring_seen.size() && (!response[45] || response[51:46] != request[51:46]
                                   || response[43:32] != request[43:32] || (response[44] && response[31:0] != 0))) begin
        fail($sformatf("ring: %s answered as %s", frame_text(request), frame_text(response)));
      end
      ring_responses.push_back(response);
    end
    ring_seen.delete();
    ring_seen_cycle.delete();
  endtask

  task automatic ring_expect(int node, logic [7:0] register, bit write, logic [31:0] data, logic [31:0] value,
                             string what);
    ring_frames.delete();
    ring_frames.push_back(ring_request(ENGINE, node, register, write, data));
    ring_transfer();
    if (ring_responses[0][44] !== 1'b0 || ring_responses[0][31:0] !== value) begin
      fail($sformatf("%s: node %0d register 0x%02h gave error %0d data 0x%08h, expected data 0x%08h", what, node,
                     register, ring_responses[0][44], ring_responses[0][31:0], value));
    end
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic string counter_name(int node, int index);
    string top_names [TOP_COUNTERS] = '{"updates", "results", "messages sent", "messages suppressed"};
    string partition_names [8] = '{"updates", "results", "absent level", "duplicate level", "no free node",
                                   "reserved opcode", "zero quantity", "free nodes"};
    return node == TOP_NODE ? top_names[index] : partition_names[index];
  endfunction

  // Snapshot every node and compare its counters with the model
  task automatic check_counters(string what);
    logic [31:0] expected [$];
    int nodes [$];
    int indices [$];
    bit pending;
    int polls;

    // Request a snapshot of every node
    ring_frames.delete();
    for (int n = 0; n <= TOP_NODE; n++) ring_frames.push_back(ring_request(ENGINE, n, REG_SNAPSHOT, 1'b1, 32'h1));
    ring_transfer();
    foreach (ring_responses[i]) begin
      if (ring_responses[i][44]) fail($sformatf("%s: snapshot write to node %0d gave error", what, i));
    end

    // Poll until every snapshot has arrived
    polls = 0;
    do begin
      ring_frames.delete();
      for (int n = 0; n <= TOP_NODE; n++) ring_frames.push_back(ring_request(ENGINE, n, REG_COUNTERS, 1'b0, 32'h0));
      ring_transfer();
      pending = 1'b0;
      foreach (ring_responses[i]) pending |= ring_responses[i][44];
      polls++;
    end while (pending && polls < 8);
    if (pending) begin
      fail($sformatf("%s: counter reads still give error %0d polls after the snapshot write", what, polls));
      return;
    end

    // Read every predictable counter
    ring_frames.delete();
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      ring_frames.push_back(ring_request(ENGINE, TOP_NODE, REG_COUNTERS + 8'(c), 1'b0, 32'h0));
      expected.push_back(32'(model.top_count[c]));
      nodes.push_back(TOP_NODE);
      indices.push_back(c);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c <= PC_FREE_NODES; c++) begin
        ring_frames.push_back(ring_request(ENGINE, p, REG_COUNTERS + 8'(c), 1'b0, 32'h0));
        expected.push_back(c == PC_FREE_NODES ? 32'(model.free_nodes(p)) : 32'(model.part_count[p][c]));
        nodes.push_back(p);
        indices.push_back(c);
      end
    end
    ring_transfer();
    foreach (ring_responses[i]) begin
      if (ring_responses[i][44] || ring_responses[i][31:0] !== expected[i]) begin
        fail($sformatf("%s: node %0d %s counter %0d (error %0d), expected %0d", what, nodes[i],
                       counter_name(nodes[i], indices[i]), ring_responses[i][31:0], ring_responses[i][44],
                       expected[i]));
      end
    end
    note($sformatf("%s: counters agree, %0d updates, %0d results, %0d beats sent, %0d suppressed", what,
                   model.top_count[TC_UPDATES], model.top_count[TC_RESULTS], model.top_count[TC_SENT],
                   model.top_count[TC_SUPPRESSED]));
  endtask

  // Resets

  // Drop rst_n alone; the bench forgets every beat in flight
  task automatic drop_core_reset();
    rst_n = 1'b0;
    model.core_reset(1'b1);
    core_resets++;
  endtask

  task automatic release_core_reset(real phase);
    @(edge_done);
    #(phase * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // Assert both resets before the first clock edge and release the ring first
  task automatic power_up();
    #(clk_period_ns / 8.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model.core_reset(1'b1);
    repeat (3) @(posedge clk);
    judging = 1'b1;
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(3);
    ring_watch = 1'b1;
    release_core_reset(0.3);
    wait_ready("power-up");
    ring_expect(TOP_NODE, REG_IDENTITY, 1'b0, 32'h0, TOP_IDENTITY, "top identity");
  endtask

  // Runs

  // Modify a level with fresh orders
  task automatic modify_level(int series, bit side, logic [31:0] price, logic [31:0] quantity);
    send_update(OP_MODIFY, side, series, price, quantity, model.fresh_orders());
  endtask

  task automatic run_suppress_ring_reset();
    int series;
    bit side;
    logic [31:0] price;
    logic [31:0] quantity;
    longint fall_at;
    series = model.random_below(SERIES);
    side = model.random_below(2) == 1;
    price = base_price(series, side) + 32'(model.random_below(4096));
    quantity = 32'd100 + 32'(model.random_below(100000));

    // Turn suppression off
    note("suppression enable 0 written at the top");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 32'h1, "suppression enable at reset");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 32'h0, "suppression enable write");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 32'h0, "suppression enable read back");
    wait_ring(20);
    model.suppress_core = 1'b0;

    // Add the level and repeat its quantity
    note($sformatf("level on series %0d side %0d at price %0d, quantity %0d", series, side, price, quantity));
    send_update(OP_ADD, side, series, price, quantity, model.fresh_orders());
    wait_quiet("add of the level");
    modify_level(series, side, price, quantity);
    wait_quiet("same-quantity modify with suppression off");

    // Reset the ring alone and repeat the quantity every ten ring cycles
    @(posedge ring_clk);
    #(ring_half_ns * 0.7);
    ring_rst_n = 1'b0;
    fall_at = ring_cycle;
    note("ring_rst_n low for 45 ring cycles");
    for (int k = 1; k <= 4; k++) begin
      while (ring_cycle < fall_at + 10 * k) @(posedge ring_clk);
      modify_level(series, side, price, quantity);
      wait_beats($sformatf("same-quantity modify %0d ring cycles into the ring reset", 10 * k), 60);
      note($sformatf("same-quantity modify %0d ring cycles into the ring reset checked, %0d beats so far", 10 * k,
                     tob_beats));
    end
    while (ring_cycle < fall_at + 45) @(posedge ring_clk);
    #(ring_half_ns * 0.7);
    ring_rst_n = 1'b1;
    note($sformatf("ring_rst_n released, %0d beats so far", tob_beats));

    // Expect the reset value once the ring has sent it
    wait_ring(20);
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0, 32'h1, "suppression enable after the ring reset");
    model.suppress_core = 1'b1;
    modify_level(series, side, price, quantity);
    wait_quiet("same-quantity modify after the ring reset");
    quantity = model.fresh_quantity(quantity);
    modify_level(series, side, price, quantity);
    wait_quiet("new-quantity modify after the ring reset");
    check_counters("after the ring reset");

    // Turn suppression off again
    note("suppression enable 0 written again");
    ring_expect(TOP_NODE, REG_SUPPRESS, 1'b1, 32'h0, 32'h0, "suppression enable write after the ring reset");
    wait_ring(20);
    model.suppress_core = 1'b0;
    modify_level(series, side, price, quantity);
    wait_quiet("same-quantity modify with suppression off again");
    check_counters("end of run");
  endtask

  // Build a stream of series spread over the four partitions
  task automatic choose_series(int count);
    int offset;
    offset = model.random_below(64);
    stream_series.delete();
    for (int i = 0; i < count; i++) stream_series.push_back((i % PARTITIONS) * 128 + (offset + 5 * (i / PARTITIONS)) % 128);
  endtask

  task automatic run_feed_reset_edge();
    real fall_phase [8] = '{0.07, 0.93, 0.19, 0.81, 0.33, 0.62, 0.46, 0.54};
    real release_phase;
    longint low_at;
    ready_watch = 1'b1;
    choose_series(48);

    // Fill the books
    note("updates at full rate");
    run_stream(STREAM_BEATS, 200);
    wait_quiet("first traffic");
    check_counters("first traffic");

    for (int round = 0; round < 8; round++) begin
      // Keep feed_tvalid high with updates that give no result, so no beat waits when rst_n falls
      stream = STREAM_QUIET;
      wait_edges(20 + model.random_below(40));

      // Drop rst_n only in a cycle with feed_tready high, so that the edge after the fall would take an update
      do begin
        @(edge_done);
        #(fall_phase[round] * clk_period_ns);
      end while (!(feed_tready && feed_tvalid));
      drop_core_reset();
      low_at = cycle;
      stream = STREAM_BEATS;
      note($sformatf("reset %0d: rst_n low at %.2f of the cycle with feed_tvalid and feed_tready high", round + 1,
                     fall_phase[round]));

      // Release and take traffic again
      release_phase = 0.15 + 0.1 * (round % 8);
      wait_edges(1 + round);
      release_core_reset(release_phase);
      note($sformatf("reset %0d: rst_n released at %.2f of the cycle after %0d edges low", round + 1, release_phase,
                     cycle - low_at));
      wait_ready($sformatf("reset %0d", round + 1));
      run_stream(STREAM_BEATS, 150);
      wait_quiet($sformatf("traffic after reset %0d", round + 1));
      check_counters($sformatf("traffic after reset %0d", round + 1));
    end
  endtask

  // Add a best level on both sides of every series of the stream
  task automatic fill_sides();
    foreach (stream_series[i]) begin
      for (int side = 0; side < 2; side++) begin
        if (model.depth_of(stream_series[i], side[0]) == 0) begin
          send_update(OP_ADD, side[0], stream_series[i], base_price(stream_series[i], side[0]), model.fresh_quantity(0),
                      model.fresh_orders());
        end
      end
    end
  endtask

  task automatic run_tob_reset_edge();
    real fall_phase [8] = '{0.12, 0.88, 0.27, 0.73, 0.41, 0.59, 0.55, 0.35};
    real ready_phase;
    real release_phase;
    string order;
    longint start;
    int series;
    choose_series(8);
    fill_sides();
    wait_quiet("first levels");

    for (int round = 0; round < 8; round++) begin
      // Hold beats at the port
      tob_hold = 1'b1;
      @(negedge clk);
      for (int i = 0; i < 3; i++) begin
        series = stream_series[(round + i) % stream_series.size()];
        send_update(OP_MODIFY, BID, series, model.price_of(series, BID, 0),
                    model.fresh_quantity(model.quantity_of(series, BID, 0)), model.fresh_orders());
      end
      start = cycle;
      while (!tob_tvalid && cycle - start < 200) @(negedge clk);
      if (!tob_tvalid) fail($sformatf("reset %0d: no beat waits with tob_tready low", round + 1));
      wait_edges(3 + round);

      // Raise tob_tready in the cycle in which rst_n falls
      ready_phase = round % 3 == 0 ? fall_phase[round] * 0.5 : round % 3 == 1 ? fall_phase[round] :
                    fall_phase[round] + (1.0 - fall_phase[round]) * 0.5;
      order = round % 3 == 0 ? "before" : round % 3 == 1 ? "with" : "after";
      @(edge_done);
      if (ready_phase < fall_phase[round]) begin
        #(ready_phase * clk_period_ns);
        tob_hold = 1'b0;
        tob_tready = 1'b1;
        #((fall_phase[round] - ready_phase) * clk_period_ns);
        drop_core_reset();
      end else begin
        #(fall_phase[round] * clk_period_ns);
        drop_core_reset();
        #((ready_phase - fall_phase[round]) * clk_period_ns);
        tob_hold = 1'b0;
        tob_tready = 1'b1;
      end
      start = cycle;
      note($sformatf("reset %0d: rst_n low at %.2f of the cycle, tob_tready raised %s it at %.2f", round + 1,
                     fall_phase[round], order, ready_phase));

      // Release and take traffic again under backpressure
      release_phase = 0.9 - 0.1 * round;
      wait_edges(1 + round % 4);
      release_core_reset(release_phase);
      note($sformatf("reset %0d: rst_n released at %.2f of the cycle after %0d edges low", round + 1, release_phase,
                     cycle - start));
      wait_ready($sformatf("reset %0d", round + 1));
      tob_ready_pct = 60;
      fill_sides();
      for (int i = 0; i < stream_series.size(); i++) begin
        series = stream_series[i];
        send_update(OP_MODIFY, ASK, series, model.price_of(series, ASK, 0),
                    model.fresh_quantity(model.quantity_of(series, ASK, 0)), model.fresh_orders());
      end
      wait_quiet($sformatf("levels after reset %0d", round + 1));
      tob_ready_pct = 100;
      check_counters($sformatf("levels after reset %0d", round + 1));
    end
  endtask

  // Main

  initial begin
    longint limit;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.seed(seed);
    model.engine_number = ENGINE;
    $display("run %s, seed %0d, clk period %.3f ns, engine number %0d", test_name, seed, clk_period_ns, ENGINE);

    // Stop a run that hangs
    limit = 80000;
    fork
      begin
        wait (cycle > limit);
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "suppress_ring_reset": run_suppress_ring_reset();
      "feed_reset_edge": run_feed_reset_edge();
      "tob_reset_edge": run_tob_reset_edge();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_quiet("end of run");
    finish_run();
  end

endmodule
