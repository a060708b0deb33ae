// Clock gating and reset hold bench

`timescale 1ns / 1ps

module obe_gating_tb;

  import obe_tb_pkg::*;

  // Clocks and resets
  real clk_period_ns = 1.111;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;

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
    .ring_in_engine_number(4'd0),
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

  initial begin
    #(3.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Count the edges of every gated clock
  int unsigned core_edges = 0;
  int unsigned feed_edges = 0;
  int unsigned partition_edges[PARTITIONS] = '{default: 0};

  always @(posedge dut.core_clk) core_edges++;
  always @(posedge dut.feed_clk) feed_edges++;
  always @(posedge dut.u_partition_0.gated_clk) partition_edges[0]++;
  always @(posedge dut.u_partition_1.gated_clk) partition_edges[1]++;
  always @(posedge dut.u_partition_2.gated_clk) partition_edges[2]++;
  always @(posedge dut.u_partition_3.gated_clk) partition_edges[3]++;

  task automatic clear_edges();
    core_edges = 0;
    feed_edges = 0;
    for (int p = 0; p < PARTITIONS; p++) partition_edges[p] = 0;
  endtask

  function automatic string edge_text();
    return $sformatf("top %0d, feed %0d, partitions %0d %0d %0d %0d", core_edges, feed_edges, partition_edges[0],
                     partition_edges[1], partition_edges[2], partition_edges[3]);
  endfunction

  // Check that each level holds its reset one cycle past release
  // reset_active must equal the synchronised reset or its value one core cycle earlier, sampled between edges.
  logic [PARTITIONS:0] reset_seen = '0;
  int unsigned reset_releases = 0;

  always @(negedge clk) begin
    logic [PARTITIONS:0] reset_now;
    logic [PARTITIONS:0] active_now;
    reset_now = {dut.u_partition_3.u_clock_reset.core_reset, dut.u_partition_2.u_clock_reset.core_reset,
                 dut.u_partition_1.u_clock_reset.core_reset, dut.u_partition_0.u_clock_reset.core_reset,
                 dut.u_clock_reset.core_reset};
    active_now = {dut.u_partition_3.u_clock_reset.reset_active, dut.u_partition_2.u_clock_reset.reset_active,
                  dut.u_partition_1.u_clock_reset.reset_active, dut.u_partition_0.u_clock_reset.reset_active,
                  dut.u_clock_reset.reset_active};
    if (rst_n === 1'b1 || cycle > 4) begin
      for (int level = 0; level <= PARTITIONS; level++) begin
        if (active_now[level] !== (reset_now[level] | reset_seen[level])) begin
          fail($sformatf("level %0d: reset_active %b with the reset %b now and %b a cycle before", level,
                         active_now[level], reset_now[level], reset_seen[level]));
        end
        if (reset_seen[level] && !reset_now[level]) reset_releases++;
      end
    end
    reset_seen = reset_now;
  end

  // Send one update beat
  int unsigned sequence_next = 32'h100;

  task automatic send_add(int series, logic [31:0] price);
    feed_tdata = update_beat(OP_ADD, BID, series, price, 32'd10, 16'd1, sequence_next);
    feed_tvalid = 1'b1;
    sequence_next += 16;
    do @(posedge clk); while (!feed_tready);
    #0.1;
    feed_tvalid = 1'b0;
    feed_tdata = '0;
  endtask

  // Check that no gated clock moves while the engine is idle
  task automatic check_idle(string phase, int cycles);
    clear_edges();
    repeat (cycles) @(negedge clk);
    $display("%s: %0d idle cycles, gated edges: %s", phase, cycles, edge_text());
    if (core_edges != 0 || feed_edges != 0 || partition_edges.sum() != 0) begin
      fail($sformatf("%s: a gated clock moved while idle (%s)", phase, edge_text()));
    end
  endtask

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog: run still going");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("gating: reset both domains");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    // Let initialisation and the first configuration transfer end
    $display("gating: wait for initialisation");
    clear_edges();
    repeat (3000) @(negedge clk);
    if (core_edges == 0 || partition_edges.sum() == 0) fail($sformatf("no gated edges during initialisation (%s)", edge_text()));
    if (reset_releases != PARTITIONS + 1) fail($sformatf("%0d reset releases seen, %0d expected", reset_releases, PARTITIONS + 1));
    check_idle("after initialisation", 2000);

    // Wake each partition in turn with one update
    for (int p = 0; p < PARTITIONS; p++) begin
      clear_edges();
      send_add(p * 128 + 5, 32'd1000 + p);
      repeat (200) @(negedge clk);
      $display("update to partition %0d: gated edges: %s", p, edge_text());
      if (core_edges == 0 || feed_edges == 0) fail($sformatf("update to partition %0d did not open the top's gates", p));
      if (partition_edges[p] == 0) fail($sformatf("update to partition %0d did not open its root gate", p));
      for (int other = 0; other < PARTITIONS; other++) begin
        if (other != p && partition_edges[other] != 0) begin
          fail($sformatf("update to partition %0d clocked partition %0d", p, other));
        end
      end
      check_idle($sformatf("after the update to partition %0d", p), 1000);
    end

    // Reset the core alone and check the hold and the gates around it
    $display("gating: core reset alone");
    reset_releases = 0;
    clear_edges();
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) @(negedge clk);
    if (reset_releases != PARTITIONS + 1) fail($sformatf("%0d reset releases seen after the core reset, %0d expected", reset_releases, PARTITIONS + 1));
    check_idle("after the core reset", 2000);

    $display("run gating: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
