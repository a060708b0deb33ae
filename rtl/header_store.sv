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
  input  logic [1:0]                read_opcode,

  // SRAM port
  output logic                      sram_read,
  output logic                      sram_write,
  output logic [7:0]                sram_address,
  output logic [63:0]               sram_write_data,
  input  logic [63:0]               sram_read_data,

  // Captured header and its comparison with the target
  output logic                      capture,
  output logic [WALK_CONTEXTS-1:0]  capture_owner,
  output logic [62:0]               capture_row,
  output logic [8:0]                capture_verdict
);

  // Header verdicts, one-hot; walk_context uses the same positions
  localparam int VERDICT_NEW_EMPTY   = 0;
  localparam int VERDICT_NEW_BEST    = 1;
  localparam int VERDICT_ABSENT      = 2;
  localparam int VERDICT_DUPLICATE   = 3;
  localparam int VERDICT_MODIFY_BEST = 4;
  localparam int VERDICT_DELETE_ONLY = 5;
  localparam int VERDICT_DELETE_BEST = 6;
  localparam int VERDICT_TAIL_CHECK  = 7;
  localparam int VERDICT_WALK        = 8;

  localparam logic [1:0] OPCODE_ADD    = 2'd0;
  localparam logic [1:0] OPCODE_MODIFY = 2'd1;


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
  logic [1:0]  target_opcode;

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
      target_opcode <= read_opcode;
    end
  end

  // Compare the target with the best price; a bid is better when higher
  logic [31:0] best_price;
  logic        empty;
  logic        single;
  logic        equal;
  logic        better;
  logic        add;
  logic        modify;

  assign capture_row = sram_read_data[62:0];
  assign best_price  = sram_read_data[62:31];
  assign empty       = !sram_read_data[63];
  assign single      = sram_read_data[30:20] == 11'd1;
  assign equal       = target_price == best_price;
  assign better      = target_side ? target_price < best_price : target_price > best_price;
  assign add         = target_opcode == OPCODE_ADD;
  assign modify      = target_opcode == OPCODE_MODIFY;

  // Decide once for the owning context: new best, hit at the best, failure or a walk
  always_comb begin
    capture_verdict                      = '0;
    capture_verdict[VERDICT_NEW_EMPTY]   = empty && add;
    capture_verdict[VERDICT_NEW_BEST]    = !empty && better && add;
    capture_verdict[VERDICT_ABSENT]      = !add && (empty || better || (!equal && single));
    capture_verdict[VERDICT_DUPLICATE]   = !empty && equal && add;
    capture_verdict[VERDICT_MODIFY_BEST] = !empty && equal && modify;
    capture_verdict[VERDICT_DELETE_ONLY] = !empty && equal && !add && !modify && single;
    capture_verdict[VERDICT_DELETE_BEST] = !empty && equal && !add && !modify && !single;
    capture_verdict[VERDICT_TAIL_CHECK]  = !empty && !better && !equal && single && add;
    capture_verdict[VERDICT_WALK]        = !empty && !better && !equal && !single;
  end

endmodule
