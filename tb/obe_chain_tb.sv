// Glaucous-OBE engine chain testbench

`timescale 1ns / 1ps

module obe_chain_tb;

  import obe_tb_pkg::*;

  localparam int ENGINES = 3;

  // Clocks and resets
  real clk_period_ns = 1.111;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n [ENGINES] = '{default: 1'b1};
  longint cycle = 0;
  longint ring_cycle = 0;

  // Engine numbers in chain order, unrelated to the positions
  int numbers [ENGINES] = '{9, 2, 14};

  // Link k enters engine k, and the last link is the chain output
  logic chain_in_valid = 1'b0;
  logic [51:0] chain_in_data = '0;
  wire ring_valid [ENGINES + 1];
  wire [51:0] ring_data [ENGINES + 1];

  assign ring_valid[0] = chain_in_valid;
  assign ring_data[0] = chain_in_data;

  logic [127:0] feed_tdata [ENGINES];
  logic feed_tvalid [ENGINES];
  wire feed_tready [ENGINES];
  wire [127:0] tob_tdata [ENGINES];
  wire tob_tvalid [ENGINES];
  logic tob_tready [ENGINES];

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    obe_engine dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(rst_n),
      .ring_rst_n(ring_rst_n[k]),
      .feed_tdata(feed_tdata[k]),
      .feed_tvalid(feed_tvalid[k]),
      .feed_tready(feed_tready[k]),
      .tob_tdata(tob_tdata[k]),
      .tob_tvalid(tob_tvalid[k]),
      .tob_tready(tob_tready[k]),
      .ring_in_engine_number(numbers[k][3:0]),
      .ring_in_valid(ring_valid[k]),
      .ring_in_data(ring_data[k]),
      .ring_out_valid(ring_valid[k + 1]),
      .ring_out_data(ring_data[k + 1]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(14'd0),
      .scan_out()
    );
  end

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
  string test_name = "chain";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  bit cores_up = 1'b0;
  bit traffic_go = 1'b0;
  bit traffic_stop = 1'b0;
  longint tob_beats [ENGINES] = '{default: 0};
  longint updates_sent [ENGINES] = '{default: 0};
  int traffic_done = 0;

  // Ring results, for the summary
  longint frames_sent = 0;
  longint frames_out = 0;
  longint frames_lost [ENGINES] = '{default: 0};
  longint frames_answered [ENGINES] = '{default: 0};
  longint frames_unanswered = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s: %0d errors, %0d ring frames sent, %0d left the chain, %0d lost to ring resets, %0d ring cycles",
             test_name, errors, frames_sent, frames_out, frames_lost[0] + frames_lost[1] + frames_lost[2], ring_cycle);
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
      $display("ERROR ring cycle %0d: %s", ring_cycle, message);
    end
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", ring_cycle, message);
  endfunction

  // Cores

  // Random updates and a checked top-of-book stream for each engine
  for (genvar k = 0; k < ENGINES; k++) begin : g_core
    obe_scoreboard book = new();
    logic [127:0] queue [$];
    bit take = 1'b0;
    bit previous_wait = 1'b0;
    logic [127:0] previous_data = '0;
    int unsigned sequence_next = 32'h0000_2000;

    initial begin
      feed_tvalid[k] = 1'b0;
      feed_tdata[k] = '0;
      tob_tready[k] = 1'b0;
    end

    // Feed driver
    always @(negedge clk) begin
      if (take) void'(queue.pop_front());
      if (feed_tvalid[k] && !take) begin
        // hold the waiting beat
      end else if (queue.size() > 0) begin
        feed_tvalid[k] = 1'b1;
        feed_tdata[k] = queue[0];
      end else begin
        feed_tvalid[k] = 1'b0;
        feed_tdata[k] = {book.random_word(), book.random_word(), book.random_word(), book.random_word()};
      end
      take = feed_tvalid[k] && feed_tready[k];
    end

    // Top-of-book monitor, tob_tready high nine cycles in ten
    always @(negedge clk) begin
      string message;
      if (cores_up) begin
        if (previous_wait && (!tob_tvalid[k] || tob_tdata[k] !== previous_data)) begin
          fail($sformatf("engine %0d: waiting top-of-book beat withdrawn or changed", numbers[k]));
        end
        tob_tready[k] = book.random_below(10) != 0;
        if (tob_tvalid[k] && tob_tready[k]) begin
          message = book.check_beat(tob_tdata[k]);
          if (message != "") fail($sformatf("engine %0d: %s", numbers[k], message));
          tob_beats[k]++;
        end
        previous_wait = tob_tvalid[k] && !tob_tready[k];
        previous_data = tob_tdata[k];
      end
    end

    task automatic send(logic [127:0] beat);
      string message;
      while (queue.size() >= 16) @(negedge clk);
      message = book.feed(beat, 1'b0);
      if (message != "") fail($sformatf("engine %0d: %s", numbers[k], message));
      queue.push_back(beat);
      updates_sent[k]++;
    endtask

    // Fill four series of each partition, three levels a side, then send adds, modifies and deletes near the best
    // at random gaps until the ring sequences end
    initial begin
      logic [127:0] beat;
      int series;
      wait (traffic_go);
      book.seed(seed * 7 + k);
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < 4; s++) begin
          series = p * 128 + s * 3 + k;
          for (int side = 0; side < 2; side++) begin
            for (int depth = 2; depth >= 0; depth--) begin
              logic [31:0] price;
              price = side == 1 ? base_price(series, 1'b1) + depth * 16 : base_price(series, 1'b0) - depth * 16;
              send(update_beat(OP_ADD, side[0], series, price, book.fresh_quantity(0), book.fresh_orders(), sequence_next));
              sequence_next += 32'h9E37_79B9;
            end
          end
        end
      end
      while (!traffic_stop) begin
        series = book.random_below(PARTITIONS) * 128 + book.random_below(4) * 3 + k;
        if (book.near_update(series, 3, 3, sequence_next, beat)) begin
          send(beat);
          sequence_next += 32'h9E37_79B9;
        end
        repeat (book.random_below(80)) @(negedge clk);
      end
      while (queue.size() > 0 || feed_tvalid[k]) @(negedge clk);
      traffic_done++;
    end
  end

  // Ring sequences

  typedef struct packed {
    logic        valid;
    logic [51:0] frame;
    logic        reset_change;
    logic [1:0]  reset_engine;
    logic        reset_level;
    logic [15:0] tag;
  } slot_t;

  typedef struct packed {
    logic [51:0] frame;
    longint      entered;
    logic [15:0] tag;
  } flight_t;

  slot_t slots [$];
  flight_t flight_0 [$];
  flight_t flight_1 [$];
  flight_t flight_2 [$];
  ring_engine_model ring_model [ENGINES];
  obe_scoreboard ring_source = new();
  bit ring_armed = 1'b0;
  logic [7:0] reset_history [ENGINES] = '{default: '0};

  // Outcome of each tagged frame at the chain output
  logic [51:0] tag_frame [int];
  int tag_lost_at [int];

  // Frames on their way through engine k. The queues are kept apart because this simulator mishandles a queue of
  // an array indexed by a variable.
  function automatic int flight_size(int k);
    case (k)
      0: return flight_0.size();
      1: return flight_1.size();
      default: return flight_2.size();
    endcase
  endfunction

  function automatic flight_t flight_front(int k);
    case (k)
      0: return flight_0[0];
      1: return flight_1[0];
      default: return flight_2[0];
    endcase
  endfunction

  function automatic void flight_drop(int k);
    case (k)
      0: flight_0.delete(0);
      1: flight_1.delete(0);
      default: flight_2.delete(0);
    endcase
  endfunction

  function automatic void flight_push(int k, flight_t entry);
    case (k)
      0: flight_0.push_back(entry);
      1: flight_1.push_back(entry);
      default: flight_2.push_back(entry);
    endcase
  endfunction

  // Keep each ring_rst_n over the last ring cycles
  // At the negedge of cycle n, bit j holds the level set at the negedge of cycle n-1-j.
  always @(posedge ring_clk) begin
    for (int k = 0; k < ENGINES; k++) reset_history[k] <= {reset_history[k][6:0], !ring_rst_n[k]};
  end

  // Follow every frame through the chain and check each engine's ring_out in every cycle
  // A frame put on an engine's ring_in at cycle C passes its five registers at the rising edges C+1 to C+5 and stands
  // on its ring_out at C+5. The synchronised ring reset is active from the edge after ring_rst_n falls up to the
  // second edge after it rises, so the frame is lost when ring_rst_n was low after any negedge from C-2 to C+4. The
  // frame that stands on ring_out as ring_rst_n falls is taken by the next engine at the same edge that clears it.
  always @(negedge ring_clk) begin
    flight_t entry;
    slot_t slot;
    logic [51:0] frame;
    bit present;
    bit lost;
    if (ring_armed) begin
      for (int k = 0; k < ENGINES; k++) begin
        if (reset_history[k][0]) ring_model[k].ring_reset();
        present = flight_size(k) > 0 && flight_front(k).entered + 5 == ring_cycle;
        lost = 1'b0;
        if (present) begin
          entry = flight_front(k);
          flight_drop(k);
          lost = reset_history[k][6:0] != '0;
        end
        if (flight_size(k) > 0 && flight_front(k).entered + 5 <= ring_cycle) begin
          fail($sformatf("checker: engine %0d queue out of step", numbers[k]));
        end
        if (present && !lost) begin
          frame = ring_model[k].pass(entry.frame);
          if (frame[45] && !entry.frame[45]) frames_answered[k]++;
          if (ring_valid[k + 1] !== 1'b1) begin
            fail($sformatf("engine %0d lost %s, sent at ring cycle %0d", numbers[k], frame_text(entry.frame),
                           entry.entered - 5 * k));
          end else if (ring_data[k + 1] !== frame) begin
            fail($sformatf("engine %0d gave %s for %s, expected %s", numbers[k], frame_text(ring_data[k + 1]),
                           frame_text(entry.frame), frame_text(frame)));
          end
          entry.frame = frame;
          entry.entered = ring_cycle;
          if (k + 1 < ENGINES) begin
            flight_push(k + 1, entry);
          end else begin
            frames_out++;
            if (!frame[45]) frames_unanswered++;
            if (entry.tag != 0) tag_frame[int'(entry.tag)] = frame;
          end
        end else begin
          if (ring_valid[k + 1] !== 1'b0) begin
            fail($sformatf("engine %0d: ring_out_valid %b with no frame due%s", numbers[k], ring_valid[k + 1],
                           lost ? " (its frame met the ring reset)" : ""));
          end
          if (lost) begin
            frames_lost[k]++;
            if (entry.tag != 0) tag_lost_at[int'(entry.tag)] = k;
          end
        end
      end

      // Put the next slot on the chain input
      if (slots.size() > 0) begin
        slot = slots.pop_front();
        if (slot.reset_change) ring_rst_n[slot.reset_engine] = slot.reset_level;
        chain_in_valid = slot.valid;
        chain_in_data = slot.frame;
        if (slot.valid) begin
          entry.frame = slot.frame;
          entry.entered = ring_cycle;
          entry.tag = slot.tag;
          flight_push(0, entry);
          frames_sent++;
        end
      end else begin
        chain_in_valid = 1'b0;
        chain_in_data = 52'({ring_source.random_word(), ring_source.random_word()});
      end
    end
  end

  function automatic void put(logic [51:0] frame, int tag = 0);
    slot_t slot;
    slot = '0;
    slot.valid = 1'b1;
    slot.frame = frame;
    slot.tag = 16'(tag);
    slots.push_back(slot);
  endfunction

  // An idle slot carries a scratch write for a chain engine on ring_in_data, which every engine must ignore
  function automatic void put_idle();
    slot_t slot;
    slot = '0;
    slot.frame = ring_request(numbers[ring_source.random_below(ENGINES)], ring_source.random_below(5), REG_SCRATCH, 1'b1,
                              32'hDEAD_0000 + ring_source.random_below(65536));
    slots.push_back(slot);
  endfunction

  // Change one engine's ring_rst_n at the negedge that puts the next slot on the chain input
  function automatic void put_reset(int engine, bit level, logic [51:0] frame, int tag = 0);
    put(frame, tag);
    slots[slots.size() - 1].reset_change = 1'b1;
    slots[slots.size() - 1].reset_engine = 2'(engine);
    slots[slots.size() - 1].reset_level = level;
  endfunction

  task automatic wait_drained();
    longint start;
    start = ring_cycle;
    while ((slots.size() > 0 || flight_0.size() > 0 || flight_1.size() > 0 || flight_2.size() > 0)
           && ring_cycle - start < 5000) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
  endtask

  function automatic int missing_number();
    int number;
    do number = ring_source.random_below(16); while (number == numbers[0] || number == numbers[1] || number == numbers[2]);
    return number;
  endfunction

  // Request for one engine that the ring model can predict, so no snapshot writes and no writes that act on the core
  function automatic logic [51:0] engine_request(int number, bit writes);
    int node;
    node = ring_source.random_below(5);
    case (ring_source.random_below(10))
      0, 1: return ring_request(number, node, REG_SCRATCH, writes, ring_source.random_word());
      2, 3: return ring_request(number, node, REG_SCRATCH, 1'b0, 32'h0);
      4: return ring_request(number, node, REG_IDENTITY, ring_source.random_below(2) == 1, ring_source.random_word());
      5: return ring_request(number, node, REG_SUPPRESS, 1'b0, 32'h0);
      6: return ring_request(number, node, REG_COUNTERS + 8'(ring_source.random_below(4)), 1'b0, 32'h0);
      7: return ring_request(number, node, ring_source.random_below(2) == 1 ? REG_CLEAR : REG_SNAPSHOT, 1'b0, 32'h0);
      8: return ring_request(number, 5 + ring_source.random_below(3), 8'(ring_source.random_word()),
                           ring_source.random_below(2) == 1, ring_source.random_word());
      default: return ring_request(number, node, 8'h20 + 8'(ring_source.random_below(224)), ring_source.random_below(2) == 1,
                                   ring_source.random_word());
    endcase
  endfunction

  // A response of any engine, every other field random
  function automatic logic [51:0] response_frame();
    logic [51:0] frame;
    frame = 52'({ring_source.random_word(), ring_source.random_word()});
    frame[45] = 1'b1;
    return frame;
  endfunction

  // Requests for the chain's engines and for missing ones, and responses. About one frame in eight has its error
  // and unused bits set.
  function automatic logic [51:0] mixed_frame(bit writes);
    logic [51:0] frame;
    int choice;
    choice = ring_source.random_below(10);
    if (choice < 6) frame = engine_request(numbers[choice % ENGINES], writes);
    else if (choice < 8) frame = engine_request(missing_number(), 1'b1);
    else frame = response_frame();
    if (ring_source.random_below(8) == 0) begin
      frame[47:46] = 2'(ring_source.random_below(4));
      frame[44] = ring_source.random_below(2) == 1;
    end
    return frame;
  endfunction

  task automatic put_mixed(int count, bit writes);
    for (int i = 0; i < count; i++) begin
      if (ring_source.random_below(10) == 0) put_idle();
      else put(mixed_frame(writes));
    end
  endtask

  function automatic logic [31:0] scratch_value(int number, int node, int round);
    return {8'(number), 8'h5C, 8'(round), 8'(node)};
  endfunction

  // Check a tagged frame at the chain output
  task automatic expect_tag(int tag, logic [51:0] frame, string what);
    if (!tag_frame.exists(tag)) begin
      fail($sformatf("%s: frame never left the chain", what));
    end else if (tag_frame[tag] !== frame) begin
      fail($sformatf("%s: left the chain as %s, expected %s", what, frame_text(tag_frame[tag]), frame_text(frame)));
    end
  endtask

  task automatic expect_lost(int tag, int engine, string what);
    if (!tag_lost_at.exists(tag) || tag_lost_at[tag] != engine) begin
      fail($sformatf("%s: not lost at engine %0d", what, numbers[engine]));
    end
  endtask

  // Response of a node to a request with no error
  function automatic logic [51:0] answer(logic [51:0] request, logic [31:0] data);
    return {request[51:46], 1'b1, 1'b0, request[43:32], data};
  endfunction

  // Ring reset of the middle engine in mid-traffic. The frame put on the chain input at slot i reaches the middle
  // engine 5 cycles later, so with ring_rst_n low from slot L to slot H the frames of slots L-9 to H-4 are lost
  // there, and the frame of slot H-3 is the first it takes.
  task automatic middle_reset(int low_slots, logic [51:0] first_frame, int round);
    int base;
    base = 40;
    for (int i = 0; i < base + low_slots + 20; i++) begin
      logic [51:0] frame;
      frame = mixed_frame(i < base + low_slots - 3);
      if (i == base - 10) frame = ring_request(numbers[2], TOP_NODE, REG_SCRATCH, 1'b0, 32'h0);
      if (i == base - 9) frame = ring_request(numbers[0], TOP_NODE, REG_SCRATCH, 1'b0, 32'h0);
      if (i == base + low_slots - 4) frame = ring_request(numbers[2], 0, REG_SCRATCH, 1'b0, 32'h0);
      if (i == base + low_slots - 3) frame = first_frame;
      if (i == base + low_slots - 2) frame = ring_request(numbers[1], 1, REG_SCRATCH, 1'b0, 32'h0);
      if (i == base) begin
        put_reset(1, 1'b0, frame);
      end else if (i == base + low_slots) begin
        put_reset(1, 1'b1, frame);
      end else if (i >= base - 10 && i <= base + low_slots - 2) begin
        put(frame, 100 * round + i - base + 20);
      end else begin
        put(frame);
      end
    end
    wait_drained();

    // The frame on the middle engine's ring_out as its reset falls passes, the one behind it is lost, whichever
    // engine answered it. Scratch is not written from the first frame after the reset on, so the model's values
    // still hold for it.
    if (!tag_frame.exists(100 * round + 10) || !tag_frame[100 * round + 10][45]) begin
      fail("frame on the middle engine's ring_out as its reset fell not answered by the last engine");
    end
    expect_lost(100 * round + 11, 1, "frame answered by the first engine and inside the middle one as its reset falls");
    expect_lost(100 * round + low_slots + 16, 1, "frame reaching the middle engine in the last cycle of its reset");
    if (first_frame[51:48] == numbers[1][3:0]) begin
      expect_tag(100 * round + low_slots + 17, answer(first_frame, 32'h0), "first frame after the ring reset");
    end else begin
      expect_tag(100 * round + low_slots + 17, answer(first_frame, ring_model[2].scratch[first_frame[42:40]]),
                 "first frame after the ring reset, for the last engine");
    end
    expect_tag(100 * round + low_slots + 18, answer(ring_request(numbers[1], 1, REG_SCRATCH, 1'b0, 32'h0), 32'h0),
               "second frame after the ring reset");
  endtask

  // Main

  initial begin
    longint limit;
    longint start;
    int contexts;
    logic [51:0] probe;
    string report;
    int missing;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_source.seed(seed);
    $display("run %s, seed %0d, engine numbers %0d %0d %0d in chain order", test_name, seed, numbers[0], numbers[1],
             numbers[2]);
    if (test_name != "chain") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    limit = 8000;
    fork
      begin
        wait (ring_cycle > limit);
        fail($sformatf("watchdog: run still going after %0d ring cycles", limit));
        finish_run();
      end
    join_none

    // Reset every engine's core and ring
    #(clk_period_ns / 8.0);
    rst_n = 1'b0;
    for (int k = 0; k < ENGINES; k++) ring_rst_n[k] = 1'b0;
    repeat (4) @(negedge ring_clk);
    for (int k = 0; k < ENGINES; k++) ring_rst_n[k] = 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (!(feed_tready[0] && feed_tready[1] && feed_tready[2]) && cycle - start < 5000) @(negedge clk);
    if (!(feed_tready[0] && feed_tready[1] && feed_tready[2])) begin
      fail("feed_tready never rose after reset");
      finish_run();
    end
    cores_up = 1'b1;
    traffic_go = 1'b1;
    note("reset released, cores running");

    // Learn the walk contexts from the first partition of the first engine
    @(negedge ring_clk);
    chain_in_valid = 1'b1;
    chain_in_data = ring_request(numbers[0], 0, REG_IDENTITY, 1'b0, 32'h0);
    @(negedge ring_clk);
    chain_in_valid = 1'b0;
    repeat (14) @(negedge ring_clk);
    probe = ring_data[ENGINES];
    contexts = int'((probe[31:0] - PARTITION_IDENTITY) >> 8);
    if (ring_valid[ENGINES] !== 1'b1 || !probe[45] || probe[44] || probe[31:20] != 12'h0B1 || probe[7:0] != 8'h00
        || contexts < 12 || contexts > 20) begin
      fail($sformatf("identity probe of engine %0d: valid %b, %s", numbers[0], ring_valid[ENGINES], frame_text(probe)));
      finish_run();
    end
    for (int k = 0; k < ENGINES; k++) ring_model[k] = new(numbers[k], contexts);
    repeat (2) @(negedge ring_clk);
    ring_armed = 1'b1;
    note($sformatf("ring: checker armed, %0d walk contexts", contexts));

    note("ring: identity of every node of every engine number, back to back");
    for (int e = 0; e < 16; e++) begin
      for (int n = 0; n <= 7; n++) put(ring_request(e, n, REG_IDENTITY, 1'b0, 32'h0));
    end
    wait_drained();

    // Each engine gets scratch values of its own, and missing engines get writes that must vanish
    note("ring: scratch written differently in every engine and read back");
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n <= TOP_NODE; n++) begin
        for (int k = 0; k < ENGINES; k++) put(ring_request(numbers[k], n, REG_SCRATCH, 1'b1, scratch_value(numbers[k], n, round)));
        put(ring_request(missing_number(), n, REG_SCRATCH, 1'b1, 32'hBAD0_0000 + n));
      end
      for (int n = 0; n <= TOP_NODE; n++) begin
        for (int k = 0; k < ENGINES; k++) put(ring_request(numbers[k], n, REG_SCRATCH, 1'b0, 32'h0), 1000 + 10 * k + n);
      end
      wait_drained();
      for (int n = 0; n <= TOP_NODE; n++) begin
        for (int k = 0; k < ENGINES; k++) begin
          expect_tag(1000 + 10 * k + n, answer(ring_request(numbers[k], n, REG_SCRATCH, 1'b0, 32'h0),
                                               scratch_value(numbers[k], n, round)),
                     $sformatf("scratch read of engine %0d node %0d", numbers[k], n));
        end
      end
      tag_frame.delete();
    end

    note("ring: requests for the first, middle, last and missing engines among responses in flight");
    for (int i = 0; i < 120; i++) begin
      put(response_frame());
      case (i % 5)
        0: put(engine_request(numbers[0], 1'b1));
        1: put(engine_request(numbers[1], 1'b1));
        2: put(engine_request(numbers[2], 1'b1));
        3: put(engine_request(missing_number(), 1'b1));
        default: put(ring_request(numbers[i % ENGINES], 5 + i % 3, REG_SCRATCH, 1'b1, ring_source.random_word()));
      endcase
    end
    wait_drained();

    note("ring: 1000 slots of mixed frames with idle slots");
    put_mixed(1000, 1'b1);
    wait_drained();

    note($sformatf("ring: ring reset of the middle engine %0d in mid-traffic, first frame after it for that engine",
                   numbers[1]));
    middle_reset(12, ring_request(numbers[1], TOP_NODE, REG_SCRATCH, 1'b0, 32'h0), 1);

    note($sformatf("ring: second ring reset of engine %0d, first frame after it for engine %0d", numbers[1], numbers[2]));
    put_mixed(200, 1'b1);
    middle_reset(30, ring_request(numbers[2], 3, REG_SCRATCH, 1'b0, 32'h0), 2);

    note("ring: ring-side registers of every engine after the resets");
    for (int k = 0; k < ENGINES; k++) begin
      for (int n = 0; n <= TOP_NODE; n++) begin
        put(ring_request(numbers[k], n, REG_SCRATCH, 1'b0, 32'h0));
        put(ring_request(numbers[k], n, REG_COUNTERS, 1'b0, 32'h0));
      end
      put(ring_request(numbers[k], TOP_NODE, REG_SUPPRESS, 1'b0, 32'h0));
    end
    put_mixed(400, 1'b1);
    wait_drained();

    if (frames_lost[0] != 0 || frames_lost[2] != 0 || frames_lost[1] < 40) begin
      fail($sformatf("ring: frames lost at engines %0d %0d %0d: %0d %0d %0d", numbers[0], numbers[1], numbers[2],
                     frames_lost[0], frames_lost[1], frames_lost[2]));
    end
    if (frames_sent != frames_out + frames_lost[1]) fail("ring: frames sent and accounted for differ");
    for (int k = 0; k < ENGINES; k++) begin
      if (frames_answered[k] < 100) fail($sformatf("ring: engine %0d answered only %0d requests", numbers[k], frames_answered[k]));
    end
    note($sformatf("ring: %0d frames sent, %0d left the chain (%0d still requests), answers %0d %0d %0d, lost %0d",
                   frames_sent, frames_out, frames_unanswered, frames_answered[0], frames_answered[1],
                   frames_answered[2], frames_lost[1]));

    // Stop the cores and check their streams
    traffic_stop = 1'b1;
    start = cycle;
    while ((traffic_done < ENGINES || g_core[0].book.expected_required > 0 || g_core[1].book.expected_required > 0
            || g_core[2].book.expected_required > 0) && cycle - start < 20000) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    missing = g_core[0].book.close_expected(report);
    if (missing > 0) fail($sformatf("engine %0d: %0d beats never left:%s", numbers[0], missing, report));
    missing = g_core[1].book.close_expected(report);
    if (missing > 0) fail($sformatf("engine %0d: %0d beats never left:%s", numbers[1], missing, report));
    missing = g_core[2].book.close_expected(report);
    if (missing > 0) fail($sformatf("engine %0d: %0d beats never left:%s", numbers[2], missing, report));
    for (int k = 0; k < ENGINES; k++) begin
      note($sformatf("engine %0d: %0d updates, %0d top-of-book beats checked", numbers[k], updates_sent[k], tob_beats[k]));
      if (tob_beats[k] < 50) fail($sformatf("engine %0d sent only %0d top-of-book beats", numbers[k], tob_beats[k]));
    end
    finish_run();
  end

endmodule
