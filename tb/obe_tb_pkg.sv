// Engine testbench definitions

package obe_tb_pkg;

  localparam int SERIES = 512;
  localparam int PARTITIONS = 4;
  localparam int NODES = 1024;
  localparam int TOP_NODE = 4;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MODIFY = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam bit BID = 1'b0;
  localparam bit ASK = 1'b1;

  // Partition counters in register order from 0x10
  localparam int PC_UPDATES = 0;
  localparam int PC_RESULTS = 1;
  localparam int PC_ABSENT = 2;
  localparam int PC_DUPLICATE = 3;
  localparam int PC_NO_FREE = 4;
  localparam int PC_RESERVED = 5;
  localparam int PC_ZERO = 6;
  localparam int PC_FREE_NODES = 7;
  localparam int PC_STALLS = 8;
  localparam int PC_HEADER = 9;
  localparam int PC_BANK = 10;
  localparam int PARTITION_COUNTERS = 11;

  // Top counters in register order from 0x10
  localparam int TC_UPDATES = 0;
  localparam int TC_RESULTS = 1;
  localparam int TC_SENT = 2;
  localparam int TC_SUPPRESSED = 3;
  localparam int TOP_COUNTERS = 4;

  localparam logic [7:0] REG_IDENTITY = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;
  localparam logic [7:0] REG_SNAPSHOT = 8'h03;
  localparam logic [7:0] REG_SUPPRESS = 8'h04;
  localparam logic [7:0] REG_COUNTERS = 8'h10;

  localparam logic [31:0] PARTITION_IDENTITY = 32'h0B10_0000;
  localparam logic [31:0] TOP_IDENTITY = 32'h0B20_0000;

  // Directed case file line kinds
  localparam logic [3:0] CASE_END = 4'd0;
  localparam logic [3:0] CASE_UPDATE = 4'd1;
  localparam logic [3:0] CASE_EXPECT = 4'd2;
  localparam logic [3:0] CASE_QUIET = 4'd3;
  localparam logic [3:0] CASE_COUNTER = 4'd4;
  localparam logic [3:0] CASE_RESET = 4'd5;

  typedef struct packed {
    logic [31:0] price;
    logic [31:0] quantity;
    logic [15:0] orders;
  } level_t;

  typedef struct packed {
    logic        optional;
    logic [31:0] id;
    logic [127:0] beat;
  } expect_t;

  function automatic logic [127:0] update_beat(logic [1:0] opcode, bit side, int series, logic [31:0] price,
                                               logic [31:0] quantity, logic [15:0] orders, logic [31:0] sequence_number);
    logic [127:0] beat;
    beat = '0;
    beat[1:0] = opcode;
    beat[2] = side;
    beat[11:3] = series[8:0];
    beat[43:12] = price;
    beat[75:44] = quantity;
    beat[91:76] = orders;
    beat[123:92] = sequence_number;
    return beat;
  endfunction

  function automatic logic [127:0] tob_beat(int series, bit side, bit empty, logic [31:0] price,
                                            logic [31:0] quantity, logic [31:0] sequence_number);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = price;
    beat[63:32] = quantity;
    beat[95:64] = sequence_number;
    beat[104:96] = series[8:0];
    beat[105] = side;
    beat[106] = empty;
    return beat;
  endfunction

  function automatic logic [1:0] beat_opcode(logic [127:0] beat);
    return beat[1:0];
  endfunction

  function automatic bit beat_side(logic [127:0] beat);
    return beat[2];
  endfunction

  function automatic int beat_series(logic [127:0] beat);
    return int'(beat[11:3]);
  endfunction

  function automatic logic [31:0] beat_price(logic [127:0] beat);
    return beat[43:12];
  endfunction

  function automatic logic [31:0] beat_quantity(logic [127:0] beat);
    return beat[75:44];
  endfunction

  function automatic logic [15:0] beat_orders(logic [127:0] beat);
    return beat[91:76];
  endfunction

  function automatic logic [31:0] beat_sequence(logic [127:0] beat);
    return beat[123:92];
  endfunction

  function automatic int tob_series(logic [127:0] beat);
    return int'(beat[104:96]);
  endfunction

  function automatic logic [31:0] tob_sequence(logic [127:0] beat);
    return beat[95:64];
  endfunction

  function automatic string tob_text(logic [127:0] beat);
    return $sformatf("series %0d side %0d empty %0d price %0d quantity %0d sequence 0x%08h",
                     beat[104:96], beat[105], beat[106], beat[31:0], beat[63:32], beat[95:64]);
  endfunction

  function automatic string update_text(logic [127:0] beat);
    return $sformatf("op %0d series %0d side %0d price %0d quantity %0d sequence 0x%08h",
                     beat[1:0], beat[11:3], beat[2], beat[43:12], beat[75:44], beat[123:92]);
  endfunction

  function automatic logic [51:0] ring_request(int engine, int node, logic [7:0] register, bit write, logic [31:0] data);
    logic [51:0] frame;
    frame = '0;
    frame[31:0] = data;
    frame[39:32] = register;
    frame[42:40] = node[2:0];
    frame[43] = write;
    frame[51:48] = engine[3:0];
    return frame;
  endfunction

  function automatic string frame_text(logic [51:0] frame);
    return $sformatf("engine %0d node %0d %s %s register 0x%02h data 0x%08h error %0d unused %0d",
                     frame[51:48], frame[42:40], frame[45] ? "response" : "request", frame[43] ? "write" : "read",
                     frame[39:32], frame[31:0], frame[44], frame[47:46]);
  endfunction

  // Ring side of one engine, as its five nodes answer requests while its core is out of reset. Counter reads are
  // predicted as errors, so the model holds only until the first snapshot write after a ring reset.
  class ring_engine_model;

    int number;
    int contexts;
    logic [31:0] scratch [0:TOP_NODE];
    bit suppress;

    function new(int engine_number, int walk_contexts);
      number = engine_number;
      contexts = walk_contexts;
      ring_reset();
    endfunction

    function void ring_reset();
      for (int n = 0; n <= TOP_NODE; n++) scratch[n] = '0;
      suppress = 1'b1;
    endfunction

    function bit addressed(logic [51:0] frame);
      return !frame[45] && frame[51:48] == number[3:0] && frame[42:40] <= 3'(TOP_NODE);
    endfunction

    // Return the frame as it leaves the engine and apply a write
    function logic [51:0] pass(logic [51:0] frame);
      int node;
      logic [7:0] address;
      logic [31:0] data;
      logic [31:0] value;
      bit write;
      bit error;
      if (!addressed(frame)) return frame;
      node = int'(frame[42:40]);
      address = frame[39:32];
      data = frame[31:0];
      write = frame[43];
      error = 1'b0;
      value = '0;
      if (address == REG_IDENTITY && !write) begin
        value = node == TOP_NODE ? TOP_IDENTITY : PARTITION_IDENTITY + 32'(256 * contexts) + 32'(node);
      end else if (address == REG_SCRATCH) begin
        if (write) scratch[node] = data;
        value = write ? data : scratch[node];
      end else if (address == REG_CLEAR || address == REG_SNAPSHOT) begin
        value = write ? data : 32'h0;
      end else if (address == REG_SUPPRESS && node == TOP_NODE) begin
        if (write) suppress = data[0];
        value = write ? data : {31'b0, suppress};
      end else begin
        error = 1'b1;
      end
      return {frame[51:46], 1'b1, error, frame[43:32], error ? 32'h0 : value};
    endfunction

  endclass

  // Spread the series over the whole price range, asks above bids
  function automatic logic [31:0] base_price(int series, bit side);
    return 32'(series) * 32'h0080_0000 + (side ? 32'h0060_0000 : 32'h0020_0000);
  endfunction

  // Bid levels are kept highest first and ask levels lowest first
  function automatic bit better(bit side, logic [31:0] a, logic [31:0] b);
    return side ? (a < b) : (a > b);
  endfunction

  // Reference model of the engine in feed order, with the beats still expected per series
  class obe_scoreboard;

    level_t book [0:2*SERIES-1][$];
    logic [64:0] stored_best [0:2*SERIES-1];
    int level_count [0:PARTITIONS-1];
    longint part_count [0:PARTITIONS-1][0:PC_ZERO];
    longint top_count [0:TOP_COUNTERS-1];
    bit suppress_core;
    expect_t expected [0:SERIES-1][$];
    int expected_required;
    logic [127:0] ambiguous_update [int];
    int ambiguous_next;
    int ambiguous_taken;
    int ambiguous_failed;
    logic [127:0] last_beats [$];
    logic [63:0] random_state;
    int same_quantity_pct;
    int error_pct;

    function new();
      same_quantity_pct = 0;
      error_pct = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      ambiguous_next = 1;
      ambiguous_taken = 0;
      ambiguous_failed = 0;
      suppress_core = 1'b1;
      core_reset(1'b1);
    endfunction

    function void seed(int value);
      random_state = random_state ^ (64'(value) * 64'h2545_F491_4F6C_DD1D);
      void'(random_word());
    endfunction

    // Xorshift, reproducible in any simulator
    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random_word() % limit);
    endfunction

    function int side_index(int series, bit side);
      return series * 2 + int'(side);
    endfunction

    function int free_nodes(int partition);
      return NODES - level_count[partition];
    endfunction

    function int depth_of(int series, bit side);
      return book[side_index(series, side)].size();
    endfunction

    function logic [31:0] price_of(int series, bit side, int depth);
      return book[side_index(series, side)][depth].price;
    endfunction

    function logic [31:0] quantity_of(int series, bit side, int depth);
      return book[side_index(series, side)][depth].quantity;
    endfunction

    function int find_level(int index, logic [31:0] price);
      for (int i = 0; i < book[index].size(); i++) begin
        if (book[index][i].price == price) return i;
      end
      return -1;
    endfunction

    function int insert_position(int index, bit side, logic [31:0] price);
      int position;
      position = 0;
      while (position < book[index].size() && better(side, book[index][position].price, price)) position++;
      return position;
    endfunction

    function void core_reset(bit suppress);
      for (int i = 0; i < 2 * SERIES; i++) begin
        book[i].delete();
        stored_best[i] = {1'b1, 64'd0};
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        level_count[p] = 0;
        for (int c = 0; c <= PC_ZERO; c++) part_count[p][c] = 0;
      end
      for (int c = 0; c < TOP_COUNTERS; c++) top_count[c] = 0;
      for (int s = 0; s < SERIES; s++) expected[s].delete();
      expected_required = 0;
      ambiguous_update.delete();
      last_beats.delete();
      suppress_core = suppress;
    endfunction

    function void clear_counters(int node);
      if (node == TOP_NODE) begin
        for (int c = 0; c < TOP_COUNTERS; c++) top_count[c] = 0;
      end else begin
        for (int c = 0; c <= PC_ZERO; c++) part_count[node][c] = 0;
      end
    endfunction

    // Store a result in the top-of-book copy and expect a beat unless suppressed
    function void result(int series, bit side, logic [31:0] sequence_number, bit optional, int id);
      int index;
      logic [64:0] best;
      expect_t entry;
      index = side_index(series, side);
      if (book[index].size() == 0) begin
        best = {1'b1, 64'd0};
        entry.beat = tob_beat(series, side, 1'b1, 32'd0, 32'd0, sequence_number);
      end else begin
        best = {1'b0, book[index][0].price, book[index][0].quantity};
        entry.beat = tob_beat(series, side, 1'b0, book[index][0].price, book[index][0].quantity, sequence_number);
      end
      part_count[series / 128][PC_RESULTS]++;
      top_count[TC_RESULTS]++;
      if (best == stored_best[index] && suppress_core) begin
        top_count[TC_SUPPRESSED]++;
      end else begin
        top_count[TC_SENT]++;
        entry.optional = optional;
        entry.id = id;
        expected[series].push_back(entry);
        last_beats.push_back(entry.beat);
        if (!optional) expected_required++;
      end
      stored_best[index] = best;
    endfunction

    function int classify(logic [127:0] beat);
      int index;
      int position;
      index = side_index(beat_series(beat), beat_side(beat));
      if (beat_opcode(beat) == OP_RESERVED) return PC_RESERVED;
      if (beat_opcode(beat) != OP_DELETE && beat_quantity(beat) == 0) return PC_ZERO;
      position = find_level(index, beat_price(beat));
      if (beat_opcode(beat) != OP_ADD) return position < 0 ? PC_ABSENT : -1;
      if (position >= 0) return PC_DUPLICATE;
      if (free_nodes(beat_series(beat) / 128) == 0) return PC_NO_FREE;
      return -1;
    endfunction

    function void apply_add(logic [127:0] beat, bit optional, int id);
      int index;
      int position;
      level_t level;
      index = side_index(beat_series(beat), beat_side(beat));
      position = insert_position(index, beat_side(beat), beat_price(beat));
      level.price = beat_price(beat);
      level.quantity = beat_quantity(beat);
      level.orders = beat_orders(beat);
      book[index].insert(position, level);
      level_count[beat_series(beat) / 128]++;
      if (position == 0) result(beat_series(beat), beat_side(beat), beat_sequence(beat), optional, id);
    endfunction

    // Apply one update in feed order. An ambiguous add is held until its beat shows whether it found a node,
    // so it must be a new best of a series with nothing else pending.
    function string feed(logic [127:0] beat, bit ambiguous);
      int index;
      int position;
      int partition;
      int error;
      int series;
      bit side;
      expect_t entry;
      series = beat_series(beat);
      side = beat_side(beat);
      index = side_index(series, side);
      partition = series / 128;
      top_count[TC_UPDATES]++;
      part_count[partition][PC_UPDATES]++;
      error = classify(beat);

      if (ambiguous && beat_opcode(beat) == OP_ADD && (error == -1 || error == PC_NO_FREE)) begin
        ambiguous_update[ambiguous_next] = beat;
        entry.optional = 1'b1;
        entry.id = ambiguous_next;
        entry.beat = tob_beat(series, side, 1'b0, beat_price(beat), beat_quantity(beat), beat_sequence(beat));
        ambiguous_next++;
        if (insert_position(index, side, beat_price(beat)) != 0 || expected[series].size() != 0) begin
          return $sformatf("bench: ambiguous add %s is not a new best of a series with nothing pending (%0d levels, %0d beats)",
                           update_text(beat), book[index].size(), expected[series].size());
        end
        expected[series].push_back(entry);
        return "";
      end

      if (error >= 0) begin
        part_count[partition][error]++;
        return "";
      end

      case (beat_opcode(beat))
        OP_ADD: begin
          apply_add(beat, 1'b0, 0);
        end
        OP_MODIFY: begin
          position = find_level(index, beat_price(beat));
          book[index][position].quantity = beat_quantity(beat);
          book[index][position].orders = beat_orders(beat);
          if (position == 0) result(series, side, beat_sequence(beat), 1'b0, 0);
        end
        default: begin
          position = find_level(index, beat_price(beat));
          book[index].delete(position);
          level_count[partition]--;
          if (position == 0) result(series, side, beat_sequence(beat), 1'b0, 0);
        end
      endcase
      return "";
    endfunction

    function void resolve(int id, bit taken);
      logic [127:0] beat;
      if (!ambiguous_update.exists(id)) return;
      beat = ambiguous_update[id];
      ambiguous_update.delete(id);
      if (taken) begin
        ambiguous_taken++;
        apply_add(beat, 1'b1, id);
        // The beat has already left, so drop the entry that the store has just queued
        void'(expected[beat_series(beat)].pop_back());
        void'(last_beats.pop_back());
      end else begin
        ambiguous_failed++;
        part_count[beat_series(beat) / 128][PC_NO_FREE]++;
      end
    endfunction

    // Match a beat that left the engine; an empty string means it was expected
    function string check_beat(logic [127:0] beat);
      int series;
      string message;
      series = tob_series(beat);
      message = "";
      if (beat[127:107] != '0) message = $sformatf("unused beat bits set: %h; ", beat);
      while (expected[series].size() > 0 && expected[series][0].optional && expected[series][0].beat != beat) begin
        resolve(int'(expected[series][0].id), 1'b0);
        void'(expected[series].pop_front());
      end
      if (expected[series].size() == 0) begin
        return {message, "unexpected beat: ", tob_text(beat)};
      end
      if (expected[series][0].beat != beat) begin
        message = {message, "beat mismatch: expected ", tob_text(expected[series][0].beat), ", seen ", tob_text(beat)};
        if (!expected[series][0].optional) expected_required--;
        void'(expected[series].pop_front());
        return message;
      end
      if (expected[series][0].optional) resolve(int'(expected[series][0].id), 1'b1);
      else expected_required--;
      void'(expected[series].pop_front());
      return message;
    endfunction

    // Close every beat still expected: optional ones failed, others are reported
    function int close_expected(output string report);
      int missing;
      missing = 0;
      report = "";
      for (int s = 0; s < SERIES; s++) begin
        while (expected[s].size() > 0) begin
          if (expected[s][0].optional) begin
            resolve(int'(expected[s][0].id), 1'b0);
          end else begin
            if (missing < 8) report = {report, "\n  missing beat: ", tob_text(expected[s][0].beat)};
            missing++;
            expected_required--;
          end
          void'(expected[s].pop_front());
        end
      end
      return missing;
    endfunction

    function int pending_in_partition(int partition);
      int count;
      count = 0;
      for (int s = partition * 128; s < partition * 128 + 128; s++) count += expected[s].size();
      return count;
    endfunction

    // Pick a fresh price at the given depth of a side (0 when there is no gap)
    function logic [31:0] price_at_depth(int series, bit side, int depth);
      logic [31:0] a;
      logic [31:0] b;
      int index;
      int size;
      index = side_index(series, side);
      size = book[index].size();
      if (size == 0) return base_price(series, side);
      if (depth == 0) begin
        a = book[index][0].price;
        return side ? a - 1 - random_below(16) : a + 1 + random_below(16);
      end
      if (depth >= size) begin
        a = book[index][size - 1].price;
        return side ? a + 1 + random_below(16) : a - 1 - random_below(16);
      end
      a = book[index][depth - 1].price;
      b = book[index][depth].price;
      if (side) begin
        if (b - a < 2) return 32'd0;
        return a + 1 + random_below(int'(b - a - 1));
      end
      if (a - b < 2) return 32'd0;
      return b + 1 + random_below(int'(a - b - 1));
    endfunction

    function logic [31:0] fresh_quantity(logic [31:0] old);
      logic [31:0] quantity;
      quantity = 32'd1 + (random_word() & 32'h000F_FFFF);
      if (quantity == old) quantity = quantity + 1;
      return quantity;
    endfunction

    function logic [15:0] fresh_orders();
      return 16'd1 + 16'(random_below(60000));
    endfunction

    // Choose an add, modify or delete of a random side, at most max_depth levels from the best;
    // returns 0 when the side offers nothing
    function bit near_update(int series, int max_depth, int target_depth, logic [31:0] sequence_number,
                             output logic [127:0] beat);
      bit side;
      int index;
      int size;
      int choice;
      int depth;
      int partition;
      logic [31:0] price;
      side = random_below(2) == 1;
      index = side_index(series, side);
      partition = series / 128;
      size = book[index].size();

      // Fail on purpose: absent level, duplicate level, zero quantity or reserved opcode
      if (size > 1 && random_below(100) < error_pct) begin
        depth = random_below(size);
        price = book[index][depth].price;
        case (random_below(5))
          0: beat = update_beat(OP_MODIFY, side, series, price_at_depth(series, side, depth), 32'd5, 16'd1, sequence_number);
          1: beat = update_beat(OP_DELETE, side, series, price_at_depth(series, side, depth), 32'd0, 16'd0, sequence_number);
          2: beat = update_beat(OP_ADD, side, series, price, 32'd7, 16'd1, sequence_number);
          3: beat = update_beat(random_below(2) == 1 ? OP_ADD : OP_MODIFY, side, series, price, 32'd0, 16'd1,
                                sequence_number);
          default: beat = update_beat(OP_RESERVED, side, series, price, random_word(), 16'(random_word()), sequence_number);
        endcase
        return 1'b1;
      end

      choice = random_below(4);
      if (choice == 2 && (size >= target_depth + 2 || free_nodes(partition) < 64)) choice = 3;
      if (choice == 3 && size <= target_depth - 2) choice = 2;
      if (size == 0) choice = 2;

      if (choice == 2) begin
        depth = random_below((size < max_depth ? size : max_depth) + 1);
        price = price_at_depth(series, side, depth);
        if (price != 0 && find_level(index, price) < 0 && free_nodes(partition) > 0) begin
          beat = update_beat(OP_ADD, side, series, price, fresh_quantity(0), fresh_orders(), sequence_number);
          return 1'b1;
        end
        choice = 0;
        if (size == 0) return 1'b0;
      end

      depth = random_below(size < max_depth + 1 ? size : max_depth + 1);
      price = book[index][depth].price;
      if (choice == 3) begin
        beat = update_beat(OP_DELETE, side, series, price, random_word(), 16'(random_word()), sequence_number);
      end else if (random_below(100) < same_quantity_pct) begin
        beat = update_beat(OP_MODIFY, side, series, price, book[index][depth].quantity, fresh_orders(), sequence_number);
      end else begin
        beat = update_beat(OP_MODIFY, side, series, price, fresh_quantity(book[index][depth].quantity), fresh_orders(),
                           sequence_number);
      end
      return 1'b1;
    endfunction

  endclass

endpackage
