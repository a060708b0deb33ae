// Header store

module header_store #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      reset,

  // Header clear after reset
  input  logic                      init_active,
  input  logic [7:0]                init_row,

  // Commit writes
  input  logic                      write,
  input  logic [7:0]                write_row,
  input  logic [63:0]               write_data,

  // Context reads
  input  logic                      read,
  input  logic [7:0]                read_row,
  input  logic [WALK_CONTEXTS-1:0]  read_owner,
  input  logic [31:0]               read_price,
  input  logic                      read_side,

  // SRAM port
  output logic                      sram_read,
  output logic                      sram_write,
  output logic [7:0]                sram_address,
  output logic [63:0]               sram_write_data,
  input  logic [63:0]               sram_read_data,

  // Captured header and its comparison with the target
  output logic                      capture,
  output logic [WALK_CONTEXTS-1:0]  capture_owner,
  output logic [63:0]               capture_row,
  output logic                      capture_equal,
  output logic                      capture_better
);

  // Port: clear, then commit writes, then reads
  always_comb begin
    sram_write      = init_active || write;
    sram_read       = read;
    sram_write_data = init_active ? 64'd0 : write_data;
    if (init_active) begin
      sram_address = init_row;
    end else if (write) begin
      sram_address = write_row;
    end else begin
      sram_address = read_row;
    end
  end

  // Hold the reader and its target until the row returns
  logic [31:0] target_price;
  logic        target_side;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      capture_owner <= read_owner;
      target_price  <= read_price;
      target_side   <= read_side;
    end
  end

  // Compare the target with the best price; a bid is better when higher
  logic [31:0] best_price;

  assign capture_row    = sram_read_data;
  assign best_price     = sram_read_data[62:31];
  assign capture_equal  = target_price == best_price;
  assign capture_better = target_side ? target_price < best_price : target_price > best_price;

endmodule
