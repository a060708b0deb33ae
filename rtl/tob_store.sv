// Top-of-book store

module tob_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              suppress_enable,
  input  logic [1:0]        read_valid,
  input  logic [1:0][106:0] read_result,
  input  logic [1:0][7:0]   read_row,
  output logic [1:0]        sram_read,
  output logic [1:0]        sram_write,
  output logic [1:0][7:0]   sram_address,
  output logic [1:0][127:0] sram_write_data,
  input  logic [1:0][127:0] sram_read_data,
  output logic              initialising,
  output logic              initialising_next,
  output logic [1:0]        sram_busy,
  output logic [1:0]        released,
  output logic [1:0]        beat_valid,
  output logic [1:0][106:0] beat,
  output logic              busy
);

  // Clear every row after reset
  // Both macros are written in parallel, so 256 cycles clear all 512 series.
  logic [7:0] clear_address;

  assign initialising_next = initialising & (clear_address != 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      initialising  <= 1'b1;
      clear_address <= '0;
    end else if (initialising) begin
      initialising  <= initialising_next;
      clear_address <= clear_address + 8'd1;
    end
  end

  // One macro for each parity of the series
  logic [1:0]        compare_valid;
  logic [1:0][106:0] compare_result;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic [127:0] row;
    logic [63:0]  stored_side;
    logic [63:0]  reported_side;
    logic         changed;
    logic         emit;

    // Hold the result while its row is read
    always_ff @(posedge clk) begin
      if (reset) begin
        compare_valid[s] <= 1'b0;
      end else begin
        compare_valid[s] <= read_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[s]) begin
        compare_result[s] <= read_result[s];
      end
    end

    // Compare the reported side with the stored best
    assign stored_side   = compare_result[s][7] ? row[127:64] : row[63:0];
    assign reported_side = {compare_result[s][72:41], compare_result[s][40:9]};
    assign changed       = stored_side != reported_side;
    assign emit          = compare_valid[s] & (changed | ~suppress_enable);

    // Write the row back in the cycle after its read
    // The macro takes no read in that cycle, so the next result of the series reads the new row.
    assign row            = sram_read_data[s];
    assign sram_read[s]   = read_valid[s];
    assign sram_write[s]  = initialising | (compare_valid[s] & changed);

    always_comb begin
      if (initialising) begin
        sram_address[s] = clear_address;
      end else if (compare_valid[s]) begin
        sram_address[s] = {compare_result[s][106:105], compare_result[s][6:1]};
      end else begin
        sram_address[s] = read_row[s];
      end
    end

    always_comb begin
      if (initialising) begin
        sram_write_data[s] = '0;
      end else if (compare_result[s][7]) begin
        sram_write_data[s] = {reported_side, row[63:0]};
      end else begin
        sram_write_data[s] = {row[127:64], reported_side};
      end
    end

    // Register the beat
    always_ff @(posedge clk) begin
      if (reset) begin
        beat_valid[s] <= 1'b0;
      end else begin
        beat_valid[s] <= emit;
      end
    end

    always_ff @(posedge clk) begin
      if (emit) begin
        beat[s] <= {compare_result[s][8], compare_result[s][7], compare_result[s][106:105], compare_result[s][6:0],
                    compare_result[s][104:73], compare_result[s][72:41], compare_result[s][40:9]};
      end
    end

    assign released[s] = compare_valid[s] & ~emit;
  end

  assign sram_busy = compare_valid;
  assign busy      = |{initialising, compare_valid, beat_valid};

endmodule
