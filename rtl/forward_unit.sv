// Write forwarding into returning node reads

module forward_unit #(
  parameter int DEPTH = 3
) (
  input  logic                          clk,

  // Reads issued this cycle
  input  logic [3:0]                    read,
  input  logic [3:0][7:0]               read_row,

  // Queued writes
  input  logic [3:0][DEPTH-1:0]         entry_valid,
  input  logic [3:0][DEPTH-1:0][7:0]    entry_row,
  input  logic [3:0][DEPTH-1:0][107:0]  entry_data,

  // Bank read data and the forwarded rows
  input  logic [3:0][99:0]              bank_data,
  output logic [3:0][99:0]              data
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]       pending_row;
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] youngest;

    // Hold the row of the read in flight
    always_ff @(posedge clk) begin
      if (read[b]) begin
        pending_row <= read_row[b];
      end
    end

    // Compare with every queued write; the bank index is implied by the queue
    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        match[e] = entry_valid[b][e] && entry_row[b][e] == pending_row;
      end
      for (int e = 0; e < DEPTH; e++) begin
        youngest[e] = match[e];
        for (int later = e + 1; later < DEPTH; later++) begin
          youngest[e] = youngest[e] && !match[later];
        end
      end
    end

    // Replace the bank data with the youngest matching write; the owner tag is not read back
    always_comb begin
      data[b] = |match ? '0 : bank_data[b];
      for (int e = 0; e < DEPTH; e++) begin
        if (youngest[e]) begin
          data[b] = data[b] | entry_data[b][e][99:0];
        end
      end
    end
  end

endmodule
