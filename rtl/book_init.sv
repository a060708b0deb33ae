// Book initialisation after reset

module book_init (
  input  logic       clk,
  input  logic       reset,
  output logic       active,
  output logic [7:0] row
);

  // Clear one header row and thread one row of each bank a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      row    <= 8'd0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'hFF) begin
        active <= 1'b0;
      end
    end
  end

endmodule
