// Feed receiver

module feed_rx (
  input  logic         clk,
  input  logic         reset,
  // Bits 127:124 of the beat are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] feed_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         feed_tvalid,
  input  logic         ready,
  input  logic         send,
  output logic         beat_valid,
  output logic [3:0]   wake,
  output logic [121:0] beat_data
);

  logic accept;

  // Take the beat on the ungated ready, since the reset has priority here and its gating would only lengthen the
  // capture enable
  assign accept = feed_tvalid & ready;

  // Hold the beat until dispatch sends it
  // The wake is decoded from the port in the capture cycle, so the partition sees it one cycle before the update.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      wake       <= '0;
    end else if (accept) begin
      beat_valid <= 1'b1;
      wake       <= 4'b0001 << feed_tdata[11:10];
    end else if (send) begin
      beat_valid <= 1'b0;
      wake       <= '0;
    end
  end

  // Drop the partition bits of the series
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= {feed_tdata[123:12], feed_tdata[9:0]};
    end
  end

endmodule
