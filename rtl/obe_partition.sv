// Book partition

module obe_partition #(
  parameter int WALK_CONTEXTS = 12
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic [1:0]    part_id,

  // Dispatch link
  input  logic          disp_wake,
  input  logic          disp_valid,
  input  logic [121:0]  disp_data,
  output logic          disp_credit,

  // Result link
  output logic          res_wake,
  output logic          res_valid,
  output logic [104:0]  res_data,
  input  logic          res_credit,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]    scan_out
);

  localparam int          COUNTERS    = 11;
  localparam int          QUEUE_DEPTH = 3;
  localparam logic [31:0] IDENTITY    = 32'h0B10_0000 + (WALK_CONTEXTS << 8);

  // Clocks and resets
  logic gated_clk;
  logic core_reset;
  logic ring_reset;
  logic wake_q;
  logic busy;

  clock_reset_control u_clock_reset (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .activity     (wake_q || busy),
    .gated_clk    (gated_clk),
    .core_reset   (core_reset),
    .ring_reset   (ring_reset),
    /* verilator lint_off PINCONNECTEMPTY */
    .reset_active ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Register the wake on the free-running branch, straight from the port
  always_ff @(posedge clk) begin
    wake_q <= disp_wake;
  end

  // Work that keeps the root gate open
  logic intake_busy;
  logic contexts_busy;
  logic nodes_busy;
  logic free_busy;
  logic result_busy;
  logic init_active;
  logic ring_busy;
  logic counting;

  assign busy = intake_busy || contexts_busy || nodes_busy || free_busy || result_busy || init_active || ring_busy
              || counting;

  // Initialisation
  logic [7:0] init_row;

  book_init u_init (
    .clk    (gated_clk),
    .reset  (core_reset),
    .active (init_active),
    .row    (init_row)
  );

  // Intake
  logic         head_valid;
  logic [121:0] head_update;
  logic         head_drop;
  logic         head_pop;

  intake u_intake (
    .clk         (gated_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .init_active (init_active),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_credit (disp_credit),
    .head_valid  (head_valid),
    .head_update (head_update),
    .head_drop   (head_drop),
    .pop         (head_pop),
    .busy        (intake_busy)
  );

  // Header port
  logic                     header_write;
  logic [7:0]               header_write_row;
  logic [63:0]              header_write_data;
  logic                     header_read;
  logic [7:0]               header_read_row;
  logic [WALK_CONTEXTS-1:0] header_read_owner;
  logic [31:0]              header_read_price;
  logic                     header_read_side;
  logic [1:0]               header_read_opcode;
  logic                     header_capture;
  logic [WALK_CONTEXTS-1:0] header_capture_owner;
  logic [62:0]              header_row;
  logic [8:0]               header_verdict;
  logic                     header_sram_read;
  logic                     header_sram_write;
  logic [7:0]               header_sram_address;
  logic [63:0]              header_sram_write_data;
  logic [63:0]              header_sram_read_data;

  header_store #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_headers (
    .clk             (gated_clk),
    .reset           (core_reset),
    .init_active     (init_active),
    .init_row        (init_row),
    .write           (header_write),
    .write_row       (header_write_row),
    .write_data      (header_write_data),
    .read            (header_read),
    .read_row        (header_read_row),
    .read_owner      (header_read_owner),
    .read_price      (header_read_price),
    .read_side       (header_read_side),
    .read_opcode     (header_read_opcode),
    .sram_read       (header_sram_read),
    .sram_write      (header_sram_write),
    .sram_address    (header_sram_address),
    .sram_write_data (header_sram_write_data),
    .sram_read_data  (header_sram_read_data),
    .capture         (header_capture),
    .capture_owner   (header_capture_owner),
    .capture_row     (header_row),
    .capture_verdict (header_verdict)
  );

  sram_256x64 u_header_sram (
    .clk        (gated_clk),
    .read       (header_sram_read),
    .write      (header_sram_write),
    .address    (header_sram_address),
    .write_data (header_sram_write_data),
    .read_data  (header_sram_read_data)
  );

  // Node banks; a queue holds three writes, as one commit may put all three of its nodes in one bank
  logic                                 enqueue;
  logic [2:0]                           slot_valid;
  logic [2:0][9:0]                      slot_address;
  logic [2:0][107:0]                    slot_data;
  logic [3:0][2:0]                      queue_count_next;
  logic [3:0]                           bank_ready;
  logic [3:0]                           drain_request;
  logic [3:0]                           bank_read;
  logic [3:0][7:0]                      bank_read_row;
  logic [3:0][QUEUE_DEPTH-1:0]          entry_valid;
  logic [3:0][QUEUE_DEPTH-1:0][7:0]     entry_row;
  logic [3:0][QUEUE_DEPTH-1:0][107:0]   entry_data;
  logic [3:0]                           bank_sram_read;
  logic [3:0]                           bank_sram_write;
  logic [3:0][7:0]                      bank_sram_address;
  logic [3:0][127:0]                    bank_sram_write_data;
  logic [3:0][127:0]                    bank_sram_read_data;
  logic [3:0][99:0]                     bank_read_data;
  logic [3:0][99:0]                     bank_data;

  node_store #(
    .DEPTH (QUEUE_DEPTH)
  ) u_nodes (
    .clk             (gated_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .init_active     (init_active),
    .init_row        (init_row),
    .enqueue         (enqueue),
    .slot_valid      (slot_valid),
    .slot_address    (slot_address),
    .slot_data       (slot_data),
    .queue_count_next (queue_count_next),
    .drain_request   (drain_request),
    .read_ready      (bank_ready),
    .read            (bank_read),
    .read_row        (bank_read_row),
    .entry_valid     (entry_valid),
    .entry_row       (entry_row),
    .entry_data      (entry_data),
    .sram_read       (bank_sram_read),
    .sram_write      (bank_sram_write),
    .sram_address    (bank_sram_address),
    .sram_write_data (bank_sram_write_data),
    .busy            (nodes_busy)
  );

  sram_256x128 u_bank_0 (
    .clk        (gated_clk),
    .read       (bank_sram_read[0]),
    .write      (bank_sram_write[0]),
    .address    (bank_sram_address[0]),
    .write_data (bank_sram_write_data[0]),
    .read_data  (bank_sram_read_data[0])
  );

  sram_256x128 u_bank_1 (
    .clk        (gated_clk),
    .read       (bank_sram_read[1]),
    .write      (bank_sram_write[1]),
    .address    (bank_sram_address[1]),
    .write_data (bank_sram_write_data[1]),
    .read_data  (bank_sram_read_data[1])
  );

  sram_256x128 u_bank_2 (
    .clk        (gated_clk),
    .read       (bank_sram_read[2]),
    .write      (bank_sram_write[2]),
    .address    (bank_sram_address[2]),
    .write_data (bank_sram_write_data[2]),
    .read_data  (bank_sram_read_data[2])
  );

  sram_256x128 u_bank_3 (
    .clk        (gated_clk),
    .read       (bank_sram_read[3]),
    .write      (bank_sram_write[3]),
    .address    (bank_sram_address[3]),
    .write_data (bank_sram_write_data[3]),
    .read_data  (bank_sram_read_data[3])
  );

  // Check one access a cycle at every SRAM
  always_ff @(posedge gated_clk) begin
    if (!core_reset) begin
      assert (!(header_sram_read && header_sram_write))
        else $error("obe_partition: header SRAM read and written in one cycle");
      for (int b = 0; b < 4; b++) begin
        assert (!(bank_sram_read[b] && bank_sram_write[b]))
          else $error("obe_partition: bank %0d read and written in one cycle", b);
      end
    end
  end

  // Only price, quantity, orders and links are read back
  for (genvar b = 0; b < 4; b++) begin : g_read_data
    assign bank_read_data[b] = bank_sram_read_data[b][99:0];
  end

  forward_unit #(
    .DEPTH (QUEUE_DEPTH)
  ) u_forward (
    .clk         (gated_clk),
    .read        (bank_read),
    .read_row    (bank_read_row),
    .entry_valid (entry_valid),
    .entry_row   (entry_row),
    .entry_data  (entry_data),
    .bank_data   (bank_read_data),
    .data        (bank_data)
  );

  // Free list
  logic       refill_request;
  logic [9:0] refill_address;
  logic       refill_grant;
  logic       refill_block;
  logic       pop_available;
  logic       pop_exhausted;
  logic [9:0] pop_node;
  logic       pop_take;
  logic       push;
  logic       push_to_list;
  logic [9:0] push_node;
  logic [9:0] free_head;
  logic       buffer_room;
  logic       refill_inflight;
  logic [10:0] free_count;

  free_list u_free_list (
    .clk             (gated_clk),
    .reset           (core_reset),
    .refill_request  (refill_request),
    .refill_address  (refill_address),
    .refill_grant    (refill_grant),
    .refill_block    (refill_block),
    .forward_data    (bank_data),
    .pop_available   (pop_available),
    .pop_exhausted   (pop_exhausted),
    .pop_node        (pop_node),
    .pop             (pop_take),
    .push            (push),
    .push_to_list    (push_to_list),
    .push_node       (push_node),
    .head            (free_head),
    .buffer_room     (buffer_room),
    .refill_inflight (refill_inflight),
    .free_count      (free_count),
    .busy            (free_busy)
  );

  // Contexts
  logic                     commit_accept;
  logic [WALK_CONTEXTS-1:0] commit_select;
  logic [WALK_CONTEXTS-1:0] commit_done;
  logic [WALK_CONTEXTS-1:0] commit_grant;
  logic [1:0]               commit_grant_opcode;
  logic [1:0]               commit_grant_fail_class;
  logic                     commit_grant_current_valid;
  logic                     commit_grant_previous_valid;
  logic [5:0]               commit_grant_banks;
  logic [3:0][1:0]          commit_grant_writes;
  logic [89:2]              commit_update;
  logic [62:0]              commit_header;
  logic [99:0]              commit_current_row;
  logic [9:0]               commit_current_address;
  logic [89:0]              commit_previous_row;
  logic [9:0]               commit_previous_address;
  logic [9:0]               commit_node;
  logic                     result_accept;
  logic                     result_take;
  logic [104:0]             result_data;
  logic                     result_expected;
  logic                     event_reserved;
  logic                     event_zero;
  logic                     event_stall;

  context_table #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_contexts (
    .clk                     (gated_clk),
    .reset                   (core_reset),
    .test_enable             (scan_en),
    .head_valid              (head_valid),
    .head_update             (head_update),
    .head_drop               (head_drop),
    .head_pop                (head_pop),
    .event_reserved          (event_reserved),
    .event_zero              (event_zero),
    .event_stall             (event_stall),
    .header_busy             (header_write),
    .header_read             (header_read),
    .header_read_row         (header_read_row),
    .header_read_owner       (header_read_owner),
    .header_read_price       (header_read_price),
    .header_read_side        (header_read_side),
    .header_read_opcode      (header_read_opcode),
    .header_capture          (header_capture),
    .header_capture_owner    (header_capture_owner),
    .header_row              (header_row),
    .header_verdict          (header_verdict),
    .bank_ready              (bank_ready),
    .refill_request          (refill_request),
    .refill_address          (refill_address),
    .refill_grant            (refill_grant),
    .bank_read               (bank_read),
    .bank_read_row           (bank_read_row),
    .bank_data               (bank_data),
    .pop_available           (pop_available),
    .pop_exhausted           (pop_exhausted),
    .pop_node                (pop_node),
    .pop_take                (pop_take),
    .commit_accept           (commit_accept),
    .commit_select           (commit_select),
    .commit_done             (commit_done),
    .commit_grant            (commit_grant),
    .commit_grant_opcode         (commit_grant_opcode),
    .commit_grant_fail_class     (commit_grant_fail_class),
    .commit_grant_current_valid  (commit_grant_current_valid),
    .commit_grant_previous_valid (commit_grant_previous_valid),
    .commit_grant_banks          (commit_grant_banks),
    .commit_grant_writes         (commit_grant_writes),
    .commit_update           (commit_update),
    .commit_header           (commit_header),
    .commit_current_row      (commit_current_row),
    .commit_current_address  (commit_current_address),
    .commit_previous_row     (commit_previous_row),
    .commit_previous_address (commit_previous_address),
    .commit_node             (commit_node),
    .result_accept           (result_accept),
    .result_take             (result_take),
    .result_data             (result_data),
    .result_expected         (result_expected),
    .busy                    (contexts_busy)
  );

  // Commit
  logic event_absent;
  logic event_duplicate;
  logic event_no_node;

  commit_unit #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .DEPTH         (QUEUE_DEPTH)
  ) u_commit (
    .clk              (gated_clk),
    .reset            (core_reset),
    .grant            (commit_grant),
    .grant_opcode         (commit_grant_opcode),
    .grant_fail_class     (commit_grant_fail_class),
    .grant_current_valid  (commit_grant_current_valid),
    .grant_previous_valid (commit_grant_previous_valid),
    .grant_banks          (commit_grant_banks),
    .grant_writes         (commit_grant_writes),
    .accept           (commit_accept),
    .select           (commit_select),
    .done             (commit_done),
    .update           (commit_update),
    .header           (commit_header),
    .current_row      (commit_current_row),
    .current_address  (commit_current_address),
    .previous_row     (commit_previous_row),
    .previous_address (commit_previous_address),
    .node             (commit_node),
    .free_head        (free_head),
    .buffer_room      (buffer_room),
    .refill_inflight  (refill_inflight),
    .push             (push),
    .push_to_list     (push_to_list),
    .push_node        (push_node),
    .refill_block     (refill_block),
    .queue_count_next (queue_count_next),
    .drain_request    (drain_request),
    .enqueue          (enqueue),
    .slot_valid       (slot_valid),
    .slot_address     (slot_address),
    .slot_data        (slot_data),
    .header_write     (header_write),
    .header_row       (header_write_row),
    .header_data      (header_write_data),
    .event_absent     (event_absent),
    .event_duplicate  (event_duplicate),
    .event_no_node    (event_no_node)
  );

  // Results
  logic result_sent;

  result_tx u_result_tx (
    .clk         (gated_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .take        (result_take),
    .take_data   (result_data),
    .expected    (result_expected),
    .accept      (result_accept),
    .res_credit  (res_credit),
    .res_wake    (res_wake),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .sent        (result_sent),
    .busy        (result_busy)
  );

  // Counters for the ring
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-2:0][2:0]  increment;
  logic                      counter_clear;
  logic [2:0]                bank_accesses;

  always_comb begin
    bank_accesses = 3'd0;
    for (int b = 0; b < 4; b++) begin
      bank_accesses = bank_accesses + 3'(bank_sram_read[b] || bank_sram_write[b]);
    end
  end

  // Register the events first, so the counter adders start from flops
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      increment <= '0;
    end else begin
      increment[0]  <= 3'(head_pop);
      increment[1]  <= 3'(result_sent);
      increment[2]  <= 3'(event_absent);
      increment[3]  <= 3'(event_duplicate);
      increment[4]  <= 3'(event_no_node);
      increment[5]  <= 3'(event_reserved);
      increment[6]  <= 3'(event_zero);
      increment[7]  <= 3'(event_stall);
      increment[8]  <= 3'(header_sram_read || header_sram_write);
      increment[9]  <= bank_accesses;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    if (k == 7) begin : g_level
      // The free-node count is a level, not an event count
      assign counters[k] = {21'd0, free_count};
    end else begin : g_events
      localparam int EVENT = k < 7 ? k : k - 1;

      // Add to the low half first, so the high half only waits for one carry bit
      logic [16:0] low_sum;

      assign low_sum = {1'b0, counters[k][15:0]} + 17'(increment[EVENT]);

      always_ff @(posedge gated_clk) begin
        if (core_reset || counter_clear) begin
          counters[k] <= 32'd0;
        end else begin
          counters[k][15:0]  <= low_sum[15:0];
          counters[k][31:16] <= counters[k][31:16] + 16'(low_sum[16]);
        end
      end
    end
  end

  // Keep the clock until the last registered event is counted
  assign counting = |increment;

  // Ring node
  logic suppress_unused;

  ring_node #(
    .COUNTERS (COUNTERS),
    .IDENTITY (IDENTITY),
    .TOP      (1'b0)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk_free        (clk),
    .clk             (gated_clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .node_id         ({1'b0, part_id}),
    .id_low          (part_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .counter_values  (counters),
    .counter_clear   (counter_clear),
    .suppress_enable (suppress_unused),
    .core_busy       (ring_busy)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 3'd0;

endmodule
