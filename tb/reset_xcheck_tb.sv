// Reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

`ifdef XCHECK_ENGINE
  localparam LEVEL = "obe_engine";
`else
  localparam LEVEL = "obe_partition";
`endif
  localparam real CLK_HALF = 0.5555;
  localparam real RING_HALF = 5.0;
  localparam integer RESET_CYCLES = 100;
  localparam integer SETTLE_CYCLES = 3;
  localparam integer CLK_CHECKS = 1000;
  localparam integer RING_CHECKS = 100;
  localparam integer REPORT_LIMIT = 5;
  localparam integer FORCE_CYCLE = 500;
  localparam integer FORCE_LENGTH = 12;

  // Clocks
  // Start ring_clk 3.3 ns late, off the clk grid
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Design under test
  // Every input but the resets is known from time 0, and every register starts unknown.
  reg rst_n = 1'bx;
  reg ring_rst_n = 1'bx;

`ifdef XCHECK_ENGINE
  wire         feed_tready;
  wire [127:0] tob_tdata;
  wire         tob_tvalid;
  wire         ring_out_valid;
  wire [51:0]  ring_out_data;
  wire [13:0]  scan_out;

  obe_engine dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .feed_tdata     (128'd0),
    .feed_tvalid    (1'b0),
    .feed_tready    (feed_tready),
    .tob_tdata      (tob_tdata),
    .tob_tvalid     (tob_tvalid),
    .tob_tready     (1'b1),
    .ring_in_engine_number (4'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (52'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (14'd0),
    .scan_out       (scan_out)
  );

  // Controls of each clock, and the top-of-book bits that are always driven 0
  wire [1:0] clk_controls = {feed_tready, tob_tvalid};
  wire zero_bits_known = tob_tdata[127:107] === 21'd0;
  wire [0:0] ring_controls = ring_out_valid;
  localparam CLK_NAMES = "feed_tready, tob_tvalid";
  localparam RING_NAMES = "ring_out_valid";
`else
  wire         disp_credit;
  wire         res_wake;
  wire         res_valid;
  wire [104:0] res_data;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [2:0]   scan_out;

  obe_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (2'd0),
    .disp_wake      (1'b0),
    .disp_valid     (1'b0),
    .disp_data      (122'd0),
    .disp_credit    (disp_credit),
    .res_wake       (res_wake),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (3'd0),
    .scan_out       (scan_out)
  );

  wire [2:0] clk_controls = {disp_credit, res_wake, res_valid};
  wire zero_bits_known = 1'b1;
  wire [0:0] ring_controls = ring_out_valid;
  localparam CLK_NAMES = "disp_credit, res_wake, res_valid";
  localparam RING_NAMES = "ring_out_valid";
`endif

  // Counters
  integer clk_unknown = 0;
  integer ring_unknown = 0;
  integer clk_checked = 0;
  integer ring_checked = 0;
  integer first_high = -1;
  integer credit_pulses = 0;
  integer ring_cycle;
  integer clk_cycle;
  reg skip_reset;

  // Check the clk controls every cycle after the synchroniser releases
  // Outputs are sampled on the falling edge, half a cycle after the registers that drive them.
  task automatic check_clk;
    begin
      for (clk_cycle = 0; clk_cycle < CLK_CHECKS; clk_cycle = clk_cycle + 1) begin
        @(negedge clk);
        clk_checked = clk_checked + 1;
        if (^clk_controls === 1'bx || !zero_bits_known) begin
          clk_unknown = clk_unknown + 1;
          if (clk_unknown <= REPORT_LIMIT)
            $display("FAIL: clk cycle %0d after release: {%s} = %b%s", clk_cycle + SETTLE_CYCLES, CLK_NAMES,
                     clk_controls, zero_bits_known ? "" : ", tob_tdata[127:107] not 0");
        end
        if (clk_controls[$high(clk_controls)] === 1'b1) begin
          if (first_high < 0) first_high = clk_cycle + SETTLE_CYCLES;
          credit_pulses = credit_pulses + 1;
        end
        if (clk_cycle % 250 == 249) $display("%s: %0d clk cycles checked", LEVEL, clk_cycle + 1);
      end
    end
  endtask

  // Check the ring_clk controls likewise
  task automatic check_ring;
    begin
      for (ring_cycle = 0; ring_cycle < RING_CHECKS; ring_cycle = ring_cycle + 1) begin
        @(negedge ring_clk);
        ring_checked = ring_checked + 1;
        if (^ring_controls === 1'bx) begin
          ring_unknown = ring_unknown + 1;
          if (ring_unknown <= REPORT_LIMIT)
            $display("FAIL: ring_clk cycle %0d after release: {%s} = %b", ring_cycle + SETTLE_CYCLES, RING_NAMES,
                     ring_controls);
        end
      end
      $display("%s: %0d ring_clk cycles checked", LEVEL, RING_CHECKS);
    end
  endtask

  // Count the unknown data bits at the end, which no reset defines
  task automatic report_data;
    integer index;
    integer unknown;
    begin
      unknown = 0;
`ifdef XCHECK_ENGINE
      for (index = 0; index < 107; index = index + 1) if (tob_tdata[index] !== 1'b0 && tob_tdata[index] !== 1'b1)
        unknown = unknown + 1;
      $display("%s: tob_tdata[106:0] has %0d unknown bits at the end (not defined after reset)", LEVEL, unknown);
`else
      for (index = 0; index < 105; index = index + 1) if (res_data[index] !== 1'b0 && res_data[index] !== 1'b1)
        unknown = unknown + 1;
      $display("%s: res_data has %0d unknown bits at the end (not defined after reset)", LEVEL, unknown);
`endif
      unknown = 0;
      for (index = 0; index < 48; index = index + 1)
        if (ring_out_data[index] !== 1'b0 && ring_out_data[index] !== 1'b1) unknown = unknown + 1;
      $display("%s: ring_out_data has %0d unknown bits at the end (not defined after reset)", LEVEL, unknown);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Assert both resets before the first edge, with both clocks running from the unknown state
    // The resets go from unknown to 0, so the synchronisers see the falling edge. The planted fault leaves them at 1.
    #0.1;
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    $display("%s: %s", LEVEL, skip_reset ? "rst_n and ring_rst_n NOT asserted (planted fault)"
                                       : "rst_n and ring_rst_n asserted from the unknown state");
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge ring_clk);

    // Release both resets between edges
    #0.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("%s: resets released at %0t ps after %0d clk cycles", LEVEL, $time, RESET_CYCLES);

    // Wait out the synchronisers, then check both domains side by side
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        check_clk;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        check_ring;
      end
`ifdef XCHECK_FORCE_PATH
      begin
        repeat (FORCE_CYCLE) @(posedge clk);
        #0.1;
        $display("%s: %s forced unknown for %0d clk cycles (planted fault)", LEVEL, `"`XCHECK_FORCE_PATH`",
                 FORCE_LENGTH);
        force `XCHECK_FORCE_PATH = 'x;
        repeat (FORCE_LENGTH) @(posedge clk);
        #0.1;
        release `XCHECK_FORCE_PATH;
      end
`endif
    join

    // Report
    $display("%s: clk controls {%s}: %0d cycles checked, %0d unknown", LEVEL, CLK_NAMES, clk_checked, clk_unknown);
    $display("%s: ring_clk controls {%s}: %0d cycles checked, %0d unknown", LEVEL, RING_NAMES, ring_checked,
             ring_unknown);
    report_data;
`ifdef XCHECK_ENGINE
    $display("%s: feed_tready first high %0d clk cycles after release", LEVEL, first_high);
`else
    $display("%s: %0d disp_credit pulses, the first %0d clk cycles after release", LEVEL, credit_pulses, first_high);
`endif
    if (clk_unknown != 0 || ring_unknown != 0 || clk_checked != CLK_CHECKS || ring_checked != RING_CHECKS) begin
      $error("%s: a control output is unknown after reset", LEVEL);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
