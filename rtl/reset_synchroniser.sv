// Reset synchroniser

module reset_synchroniser (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold reset inactive in test mode so that scan is not disturbed
  assign reset = ~stage2 & ~test_mode;

endmodule
