// Order book engine

module obe_engine (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [127:0] feed_tdata,
  input  logic         feed_tvalid,
  output logic         feed_tready,
  output logic [127:0] tob_tdata,
  output logic         tob_tvalid,
  input  logic         tob_tready,
  input  logic [3:0]   ring_in_engine_number,
  input  logic         ring_in_valid,
  input  logic [51:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [51:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 12 and 13 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  scan_out
);

  // Partition links
  logic [3:0]        disp_wake;
  logic [3:0]        disp_valid;
  logic [121:0]      disp_data;
  logic [3:0]        disp_credit;
  logic [3:0]        res_wake;
  logic [3:0]        res_valid;
  logic [3:0][104:0] res_data;
  logic [3:0]        res_credit;

  // Capture the result wakes on the free-running clock
  logic [3:0] res_wake_held;

  always_ff @(posedge clk) begin
    res_wake_held <= res_wake;
  end

  // Clock and reset control
  logic core_clk;
  logic reset;
  logic ring_reset;
  logic reset_active;
  logic activity;
  logic beat_valid;
  logic dispatch_busy;
  logic merge_busy;
  logic store_busy;
  logic tx_busy;
  logic initialising;
  logic ring_busy;

  assign activity = beat_valid | dispatch_busy | merge_busy | store_busy | tx_busy | initialising | (|res_wake_held) | ring_busy;

  clock_reset_control u_clock_reset (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .activity     (activity),
    .gated_clk    (core_clk),
    .core_reset   (reset),
    .ring_reset   (ring_reset),
    .reset_active (reset_active)
  );

  // Feed clock gate
  logic feed_clk;

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_tvalid | beat_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  // Feed
  logic         feed_ready;
  logic         send;
  logic [121:0] beat_data;

  feed_rx u_feed_rx (
    .clk         (feed_clk),
    .reset       (reset),
    .feed_tdata  (feed_tdata),
    .feed_tvalid (feed_tvalid),
    .ready       (feed_ready),
    .send        (send),
    .beat_valid  (beat_valid),
    .wake        (disp_wake),
    .beat_data   (beat_data)
  );

  // Dispatch
  logic initialising_next;
  logic credit_short;
  logic sent_last;

  dispatch u_dispatch (
    .clk               (core_clk),
    .reset             (reset),
    .initialising_next (initialising_next),
    .wake              (disp_wake),
    .beat_data         (beat_data),
    .disp_credit       (disp_credit),
    .send              (send),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .ready             (feed_ready),
    .feed_tready       (feed_tready),
    .credit_short      (credit_short)
  );

  assign sent_last     = |disp_valid;
  assign dispatch_busy = sent_last | credit_short;

  // Merge
  logic [1:0]        sram_busy;
  logic [1:0]        released;
  logic              tob_pop;
  logic [1:0]        read_valid;
  logic [1:0][106:0] read_result;
  logic [1:0][7:0]   read_row;

  merge u_merge (
    .clk          (core_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .initialising (initialising),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .sram_busy    (sram_busy),
    .released     (released),
    .tob_pop      (tob_pop),
    .res_credit   (res_credit),
    .read_valid   (read_valid),
    .read_result  (read_result),
    .read_row     (read_row),
    .busy         (merge_busy)
  );

  // Top-of-book store
  logic              suppress_enable;
  logic [1:0]        sram_read;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [1:0][127:0] sram_write_data;
  logic [1:0][127:0] sram_read_data;
  logic [1:0]        store_beat_valid;
  logic [1:0][106:0] store_beat;

  tob_store u_tob_store (
    .clk               (core_clk),
    .reset             (reset),
    .suppress_enable   (suppress_enable),
    .read_valid        (read_valid),
    .read_result       (read_result),
    .read_row          (read_row),
    .sram_read         (sram_read),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_read_data    (sram_read_data),
    .initialising      (initialising),
    .initialising_next (initialising_next),
    .sram_busy         (sram_busy),
    .released          (released),
    .beat_valid        (store_beat_valid),
    .beat              (store_beat),
    .busy              (store_busy)
  );

  // Even series
  sram_256x128 u_tob_sram_0 (
    .clk        (core_clk),
    .read       (sram_read[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  // Odd series
  sram_256x128 u_tob_sram_1 (
    .clk        (core_clk),
    .read       (sram_read[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  // Check one access a cycle at each top-of-book SRAM
  always_ff @(posedge core_clk) begin
    if (!reset) begin
      for (int m = 0; m < 2; m++) begin
        assert (!(sram_read[m] && sram_write[m]))
          else $error("obe_engine: top-of-book SRAM %0d read and written in one cycle", m);
      end
    end
  end

  // Take the engine number on the ring clock for the top-of-book tag
  // The chip ties the number and changes it only while both resets are asserted, so the register has no reset or
  // enable, and the tag registers in u_tob_tx take it across to the core clock with no synchroniser.
  logic [3:0] engine_number_ring;

  always_ff @(posedge ring_clk) begin
    engine_number_ring <= ring_in_engine_number;
  end

  // Top-of-book output
  tob_tx u_tob_tx (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .beat_valid    (store_beat_valid),
    .beat          (store_beat),
    .tob_tready    (tob_tready),
    .engine_number (engine_number_ring),
    .tob_tvalid    (tob_tvalid),
    .tob_tdata     (tob_tdata),
    .pop           (tob_pop),
    .busy          (tx_busy)
  );

  // Counters
  logic         counter_clear;
  logic [127:0] counter_values;

  top_counters u_top_counters (
    .clk        (core_clk),
    .reset      (reset),
    .clear      (counter_clear),
    .update     (send),
    .merged     (read_valid),
    .sent       (tob_pop),
    .suppressed (released),
    .values     (counter_values)
  );

  // Register ring
  // The top's node is first and the output register of u_partition_3 drives ring_out, so a frame takes one ring cycle a node.
  logic [4:0]       ring_valid;
  logic [4:0][47:0] ring_data;

  // Mark requests for other engines
  // The nodes pass responses unchanged, so a request for another engine goes round as a response and its response
  // bit is cleared again at ring_out. Its engine number travels beside the nodes' frame registers.
  logic        ring_in_foreign;
  logic [47:0] ring_in_frame;

  assign ring_in_foreign = ~ring_in_data[45] & (ring_in_data[51:48] != ring_in_engine_number);
  assign ring_in_frame   = {ring_in_data[47:46], ring_in_data[45] | ring_in_foreign, ring_in_data[44:0]};

  // Carry the engine field and the mark in step with the nodes
  logic [4:0][3:0] ring_engine;
  logic [4:0]      ring_foreign;

  always_ff @(posedge ring_clk) begin
    ring_engine[0]  <= ring_in_data[51:48];
    ring_foreign[0] <= ring_in_foreign;
    for (int i = 1; i < 5; i++) begin
      ring_engine[i]  <= ring_engine[i-1];
      ring_foreign[i] <= ring_foreign[i-1];
    end
  end

  ring_node #(
    .COUNTERS (4),
    .IDENTITY (32'h0B20_0000),
    .TOP      (1'b1)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk_free        (clk),
    .clk             (core_clk),
    .core_reset      (reset),
    .test_enable     (scan_en),
    .node_id         (3'd4),
    .id_low          (2'd0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_frame),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .counter_values  (counter_values),
    .counter_clear   (counter_clear),
    .suppress_enable (suppress_enable),
    .core_busy       (ring_busy)
  );

  // Partitions
  // Ring positions follow the order top, 2, 0, 1, 3.
  obe_partition u_partition_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (2'd0),
    .disp_wake      (disp_wake[0]),
    .disp_valid     (disp_valid[0]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[0]),
    .res_wake       (res_wake[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_credit     (res_credit[0]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  obe_partition u_partition_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (2'd1),
    .disp_wake      (disp_wake[1]),
    .disp_valid     (disp_valid[1]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[1]),
    .res_wake       (res_wake[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_credit     (res_credit[1]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  obe_partition u_partition_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (2'd2),
    .disp_wake      (disp_wake[2]),
    .disp_valid     (disp_valid[2]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[2]),
    .res_wake       (res_wake[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_credit     (res_credit[2]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  obe_partition u_partition_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (2'd3),
    .disp_wake      (disp_wake[3]),
    .disp_valid     (disp_valid[3]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[3]),
    .res_wake       (res_wake[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_credit     (res_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  // Restore requests for other engines
  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = {ring_engine[4], ring_data[4][47:46], ring_data[4][45] & ~ring_foreign[4], ring_data[4][44:0]};

  // Tie the top's own chains until they are stitched
  assign scan_out[13:12] = 2'b00;

endmodule
