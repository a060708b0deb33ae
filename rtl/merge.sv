// Merge of the partition results

module merge (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              initialising,
  input  logic [3:0]        res_valid,
  input  logic [3:0][104:0] res_data,
  input  logic [1:0]        sram_busy,
  input  logic [1:0]        released,
  input  logic              tob_pop,
  output logic [3:0]        res_credit,
  output logic [1:0]        read_valid,
  output logic [1:0][106:0] read_result,
  output logic [1:0][7:0]   read_row,
  output logic              busy
);

  // Capture the result link
  logic [3:0]        in_valid;
  logic [3:0][104:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p]) begin
        in_data[p] <= res_data[p];
      end
    end
  end

  // Queue each partition's results
  // The input register always empties into its queue or the read, because the credits leave a free entry for it.
  logic [3:0]        queue_nonempty;
  logic [3:0][104:0] queue_head;
  logic [3:0][6:0]   queue_key;
  logic [3:0]        queue_push;
  logic [3:0]        queue_pop;
  logic [3:0]        granted;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    result_queue #(
      .WIDTH     (105),
      .DEPTH     (8),
      .KEY_WIDTH (7)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .push        (queue_push[p]),
      .push_data   (in_data[p]),
      .pop         (queue_pop[p]),
      .nonempty    (queue_nonempty[p]),
      .head_data   (queue_head[p]),
      .head_key    (queue_key[p])
    );
  end

  assign queue_pop  = granted & queue_nonempty;
  assign queue_push = in_valid & ~(granted & ~queue_nonempty);

  // Offer the oldest result of each partition
  logic [3:0]        candidate_valid;
  logic [3:0][104:0] candidate;
  logic [3:0][6:0]   candidate_key;
  logic [3:0]        candidate_sram;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate_valid[p] = queue_nonempty[p] | in_valid[p];
      candidate[p]       = queue_nonempty[p] ? queue_head[p] : in_data[p];
      candidate_key[p]   = queue_nonempty[p] ? queue_key[p] : in_data[p][6:0];
      candidate_sram[p]  = candidate_key[p][0];
    end
  end

  // Reserve top-of-book output entries
  logic [2:0] committed;
  logic [1:0] room;
  logic [3:0] wanted_0;
  logic [3:0] wanted_1;

  assign wanted_0 = candidate_valid & ~candidate_sram;
  assign wanted_1 = candidate_valid & candidate_sram;
  assign room[0]  = committed <= 3'd3;
  assign room[1]  = (committed <= 3'd2) | ((committed == 3'd3) & ~(|wanted_0 & ~sram_busy[0]));

  // Arbitrate each top-of-book SRAM round robin
  logic [1:0][3:0] request;
  logic [1:0][3:0] grant;
  logic [1:0][1:0] pointer;
  logic [1:0][1:0] grant_index;

  assign request[0] = wanted_0 & {4{~sram_busy[0] & room[0] & ~initialising}};
  assign request[1] = wanted_1 & {4{~sram_busy[1] & room[1] & ~initialising}};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grant[s]       = '0;
      grant_index[s] = '0;
      // Scan from the farthest partition, so the nearest request at or after the pointer wins
      for (int k = 3; k >= 0; k--) begin
        if (request[s][pointer[s] + 2'(k)]) begin
          grant[s]       = '0;
          grant[s][pointer[s] + 2'(k)] = 1'b1;
          grant_index[s] = pointer[s] + 2'(k);
        end
      end
    end
  end

  assign granted = grant[0] | grant[1];

  // Move each pointer past its own grant only
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        pointer[s] <= '0;
      end else if (read_valid[s]) begin
        pointer[s] <= grant_index[s] + 2'd1;
      end
    end
  end

  // Issue the reads
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_valid[s]  = |grant[s];
      read_result[s] = '0;
      read_row[s]    = '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[s][p]) begin
          read_result[s] = {2'(p), candidate[p]};
          read_row[s]    = {2'(p), candidate_key[p][6:1]};
        end
      end
    end
  end

  // Count reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
    end else begin
      committed <= committed + 3'(read_valid[0]) + 3'(read_valid[1]) - 3'(tob_pop) - 3'(released[0]) - 3'(released[1]);
    end
  end

  // Return result credits
  // Each queue starts owing its 8 credits and grants them once the top has cleared its rows.
  logic [3:0][3:0] owed;
  logic [3:0][3:0] owed_next;
  logic [3:0]      owing;
  logic [3:0]      give;

  assign give = owing & ~{4{initialising}};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      owed_next[p] = owed[p] - 4'(give[p]) + 4'(granted[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (reset) begin
        owed[p]  <= 4'd8;
        owing[p] <= 1'b1;
      end else begin
        owed[p]  <= owed_next[p];
        owing[p] <= owed_next[p] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_credit <= '0;
    end else begin
      res_credit <= give;
    end
  end

  // Keep the root clock running while anything is held
  assign busy = |{in_valid, queue_nonempty, owing, res_credit};

endmodule
