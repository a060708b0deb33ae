// Dispatch to the partitions

module dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         initialising_next,
  input  logic [3:0]   wake,
  input  logic [121:0] beat_data,
  input  logic [3:0]   disp_credit,
  output logic         send,
  output logic [3:0]   disp_valid,
  output logic [121:0] disp_data,
  output logic         ready,
  output logic         feed_tready,
  output logic         credit_short
);

  logic [3:0] credit_in;
  logic [3:0] credit [4];
  logic [3:0] credit_next [4];
  logic [3:0] credit_ok;
  logic [3:0] send_target;
  logic [3:0] credit_left;
  logic [3:0] credit_missing;

  // Capture returned credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= '0;
    end else begin
      credit_in <= disp_credit;
    end
  end

  // Send while the target holds a credit
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ok[p] = credit[p] != 4'd0;
    end
  end

  assign send_target = wake & credit_ok;
  assign send        = |send_target;

  // Count credits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_next[p]    = credit[p] - {3'b0, send_target[p]} + {3'b0, credit_in[p]};
      credit_left[p]    = credit_next[p] != 4'd0;
      credit_missing[p] = credit_next[p] != 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (reset) begin
        credit[p] <= 4'd0;
      end else begin
        credit[p] <= credit_next[p];
      end
    end
  end

  // Accept a beat only when every partition will hold a credit
  // The beat taken then leaves at the next edge whatever its partition, so the single beat register never overflows.
  // The synchronised reset asserts without a clock, and the port's ready falls with it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready        <= 1'b0;
      credit_short <= 1'b1;
    end else begin
      ready        <= ~initialising_next & (&credit_left);
      credit_short <= |credit_missing;
    end
  end

  assign feed_tready = ready & ~reset;

  // Drive the link
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= send_target;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      disp_data <= beat_data;
    end
  end

  // Check the credit bound
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset) begin
        assert (credit_next[p] <= 4'd8)
          else $error("dispatch: partition %0d returned more than 8 credits", p);
      end
    end
  end

endmodule
