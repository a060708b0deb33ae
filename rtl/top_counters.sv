// Top event counters

module top_counters (
  input  logic          clk,
  input  logic          reset,
  input  logic          clear,
  input  logic          update,
  input  logic [1:0]    merged,
  input  logic          sent,
  input  logic [1:0]    suppressed,
  output logic [127:0]  values
);

  logic [31:0] updates;
  logic [31:0] results;
  logic [31:0] messages_sent;
  logic [31:0] messages_suppressed;

  // Add ahead of the events
  // The events come late in the cycle (tob_tready is a port), so they only select among sums made from the registers.
  logic [31:0] updates_plus_one;
  logic [31:0] results_plus_one;
  logic [31:0] results_plus_two;
  logic [31:0] sent_plus_one;
  logic [31:0] suppressed_plus_one;
  logic [31:0] suppressed_plus_two;

  assign updates_plus_one    = updates + 32'd1;
  assign results_plus_one    = results + 32'd1;
  assign results_plus_two    = results + 32'd2;
  assign sent_plus_one       = messages_sent + 32'd1;
  assign suppressed_plus_one = messages_suppressed + 32'd1;
  assign suppressed_plus_two = messages_suppressed + 32'd2;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      updates             <= '0;
      results             <= '0;
      messages_sent       <= '0;
      messages_suppressed <= '0;
    end else begin
      if (update) begin
        updates <= updates_plus_one;
      end
      if (&merged) begin
        results <= results_plus_two;
      end else if (|merged) begin
        results <= results_plus_one;
      end
      if (sent) begin
        messages_sent <= sent_plus_one;
      end
      if (&suppressed) begin
        messages_suppressed <= suppressed_plus_two;
      end else if (|suppressed) begin
        messages_suppressed <= suppressed_plus_one;
      end
    end
  end

  assign values = {messages_suppressed, messages_sent, results, updates};

endmodule
