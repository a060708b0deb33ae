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

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      updates             <= '0;
      results             <= '0;
      messages_sent       <= '0;
      messages_suppressed <= '0;
    end else begin
      updates             <= updates + 32'(update);
      results             <= results + 32'({1'b0, merged[0]} + {1'b0, merged[1]});
      messages_sent       <= messages_sent + 32'(sent);
      messages_suppressed <= messages_suppressed + 32'({1'b0, suppressed[0]} + {1'b0, suppressed[1]});
    end
  end

  assign values = {messages_suppressed, messages_sent, results, updates};

endmodule
