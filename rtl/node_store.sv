// Node store

module node_store #(
  parameter int DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // Free-list threading after reset
  input  logic                          init_active,
  input  logic [7:0]                    init_row,

  // Commit writes, up to three a cycle
  input  logic                          enqueue,
  input  logic [2:0]                    slot_valid,
  input  logic [2:0][9:0]               slot_address,
  input  logic [2:0][107:0]             slot_data,
  output logic [3:0][2:0]               queue_count_next,

  // Reads go ahead of queued writes, except in a bank where a waiting commit needs room
  input  logic [3:0]                    drain_request,
  output logic [3:0]                    read_ready,
  input  logic [3:0]                    read,
  input  logic [3:0][7:0]               read_row,

  // Queue contents for forwarding
  output logic [3:0][DEPTH-1:0]         entry_valid,
  output logic [3:0][DEPTH-1:0][7:0]    entry_row,
  output logic [3:0][DEPTH-1:0][107:0]  entry_data,

  // Bank ports
  output logic [3:0]                    sram_read,
  output logic [3:0]                    sram_write,
  output logic [3:0][7:0]               sram_address,
  output logic [3:0][127:0]             sram_write_data,

  output logic                          busy
);

  logic [3:0][2:0] count;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       dequeue;
    logic [2:0] base;
    logic [2:0] hits;
    logic [2:0] count_next;
    logic [DEPTH-1:0][7:0]   row_next;
    logic [DEPTH-1:0][107:0] data_next;
    logic [DEPTH-1:0]        load_entry;

    // A queued write takes the bank in a cycle with no read of it; a waiting commit holds reads off
    assign dequeue = count[b] != 3'd0 && !init_active && !read[b];
    assign base    = count[b] - 3'(dequeue);

    // Shift out the written head and append this cycle's writes in slot order
    always_comb begin
      hits       = 3'd0;
      load_entry = {DEPTH{dequeue}};
      for (int e = 0; e < DEPTH; e++) begin
        if (dequeue && e < DEPTH - 1) begin
          row_next[e]  = entry_row[b][e + 1];
          data_next[e] = entry_data[b][e + 1];
        end else begin
          row_next[e]  = entry_row[b][e];
          data_next[e] = entry_data[b][e];
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (enqueue && slot_valid[s] && slot_address[s][1:0] == 2'(b)) begin
          for (int e = 0; e < DEPTH; e++) begin
            if (base + hits == 3'(e)) begin
              row_next[e]   = slot_address[s][9:2];
              data_next[e]  = slot_data[s];
              load_entry[e] = 1'b1;
            end
          end
          hits = hits + 3'd1;
        end
      end
      count_next = base + hits;
    end

    assign queue_count_next[b] = count_next;

    always_ff @(posedge clk) begin
      if (reset) begin
        count[b] <= 3'd0;
      end else begin
        count[b] <= count_next;
      end
    end

    // Check the queue bound
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (count_next <= 3'(DEPTH))
          else $error("node_store: write queue overflow");
      end
    end

    // Load an entry only when it shifts or takes a write, through a clock gate of its own
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_entry[e]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      if (e % 2 == 1) begin : g_inverted
        logic [7:0]   row_inverted;
        logic [107:0] data_inverted;

        always_ff @(posedge entry_clk) begin
          row_inverted  <= ~row_next[e];
          data_inverted <= ~data_next[e];
        end

        assign entry_row[b][e]  = ~row_inverted;
        assign entry_data[b][e] = ~data_inverted;
      end else begin : g_true
        always_ff @(posedge entry_clk) begin
          entry_row[b][e]  <= row_next[e];
          entry_data[b][e] <= data_next[e];
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_valid
      assign entry_valid[b][e] = count[b] > 3'(e);
    end

    // Thread node {row, b} to the next node during the clear
    logic [9:0]   init_node;
    logic [9:0]   init_next;
    logic [107:0] init_data;

    assign init_node = {init_row, 2'(b)};
    assign init_next = init_node + 10'd1;
    assign init_data = {8'd0, init_next, 90'd0};

    // Bank port
    always_comb begin
      sram_write[b] = init_active || dequeue;
      sram_read[b]  = read[b];
      if (init_active) begin
        sram_address[b]    = init_row;
        sram_write_data[b] = {20'd0, init_data};
      end else if (dequeue) begin
        sram_address[b]    = entry_row[b][0];
        sram_write_data[b] = {20'd0, entry_data[b][0]};
      end else begin
        sram_address[b]    = read_row[b];
        sram_write_data[b] = {20'd0, entry_data[b][0]};
      end
    end

    assign read_ready[b] = !init_active && !drain_request[b];
  end

  assign busy = |count;

endmodule
