// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef SCAN_ENGINE
  localparam integer CHAINS = 14;
  localparam LEVEL = "obe_engine";
`else
  localparam integer CHAINS = 3;
  localparam LEVEL = "obe_partition";
`endif
  localparam integer TOGGLE_BITS = 128;
  localparam integer EXTRA_BITS = 256;
  localparam integer MAX_BITS = 16384;
  localparam integer REPORT_LIMIT = 5;

  // Clocks
  // Both clocks run at 10 ns. ring_clk lags clk by a quarter period, so a chain that crosses from clk to ring_clk
  // loses a stage and fails the length check.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Design under test
  // Resets are held released unless +hold_resets is given. test_mode holds the synchronised resets inactive and the
  // synchroniser flops are off the chains, so either level of the reset pins must shift alike.
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  reg reset_level;

  initial reset_level = !$test$plusargs("hold_resets");
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_ENGINE
  obe_engine dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (reset_level),
    .ring_rst_n     (reset_level),
    .feed_tdata     (128'd0),
    .feed_tvalid    (1'b0),
    .feed_tready    (),
    .tob_tdata      (),
    .tob_tvalid     (),
    .tob_tready     (1'b0),
    .ring_in_engine_number (4'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (52'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  obe_partition dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (reset_level),
    .ring_rst_n     (reset_level),
    .part_id        (2'd0),
    .disp_wake      (1'b0),
    .disp_valid     (1'b0),
    .disp_data      (122'd0),
    .disp_credit    (),
    .res_wake       (),
    .res_valid      (),
    .res_data       (),
    .res_credit     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Chain table
  reg [31:0] chain_words [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer bits_in [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*MAX_BITS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];

  reg [1023:0] table_file;
  integer chain;
  integer cycle;
  integer cycles;
  integer failures;
  integer position;
  reg bit_value;
  reg expected;

  initial begin
    failures = 0;
    cycles = 0;

    // Load the traced chain lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) chain_words[chain] = 32'bx;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no chain table given (+chains=FILE)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $readmemh(table_file, chain_words);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_words[chain] === 1'bx || chain_words[chain][31:1] == 0) begin
        $display("FAIL: chain %0d is missing from the chain table", chain);
        failures = failures + 1;
        length[chain] = 1;
        inverted[chain] = 1'b0;
      end else begin
        length[chain] = chain_words[chain][31:1];
        inverted[chain] = chain_words[chain][0];
      end
      bits_in[chain] = length[chain] + EXTRA_BITS;
      if (bits_in[chain] > MAX_BITS) begin
        $display("FAIL: chain %0d is longer than this testbench holds", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (bits_in[chain] + length[chain] > cycles) cycles = bits_in[chain] + length[chain];
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) | 1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      $display("%s chain %0d: %0d flops, %s, %0d bits in", LEVEL, chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted", bits_in[chain]);
    end
    $display("%s: scan_en = 1, test_mode = 1, rst_n = ring_rst_n = %b, %0d shift cycles", LEVEL, reset_level, cycles);
    $display("%s: the resets may stay at either level, because test_mode holds the synchronised resets inactive",
             LEVEL);

    // Shift every chain at once
    // Outputs are sampled and inputs changed 1 ns after the falling edge of clk, clear of both rising edges.
    @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - length[chain];
        if (position >= 0 && position < bits_in[chain]) begin
          expected = sent[chain * MAX_BITS + position] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknowns[chain] = unknowns[chain] + 1;
            else mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] + unknowns[chain] <= REPORT_LIMIT)
              $display("FAIL: chain %0d bit %0d out at cycle %0d is %b, expected %b", chain, position, cycle,
                       scan_out[chain], expected);
          end
        end

        // Send 0011 first, then a pseudo-random sequence
        if (cycle < bits_in[chain]) begin
          if (cycle < TOGGLE_BITS) begin
            bit_value = cycle[1];
          end else begin
            bit_value = lfsr[chain][0];
            lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
          end
          sent[chain * MAX_BITS + cycle] = bit_value;
          scan_in[chain] = bit_value;
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      if (cycle % 1000 == 999) $display("%s: %0d of %0d shift cycles", LEVEL, cycle + 1, cycles);
      @(negedge clk);
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] != bits_in[chain])
        failures = failures + 1;
      $display("%s chain %0d: %0d bits compared, %0d wrong, %0d unknown: %s", LEVEL, chain, compared[chain],
               mismatches[chain], unknowns[chain],
               mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] == bits_in[chain] ? "pass" : "FAIL");
    end
    if (failures != 0) begin
      $error("%0d chain checks failed", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
