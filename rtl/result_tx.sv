// Result link sender

module result_tx (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // Results from the contexts
  input  logic          take,
  input  logic [104:0]  take_data,
  input  logic          expected,
  output logic          accept,

  // Result link
  input  logic          res_credit,
  output logic          res_wake,
  output logic          res_valid,
  output logic [104:0]  res_data,

  output logic          sent,
  output logic          busy
);

  localparam int DEPTH   = 2;
  localparam int CREDITS = 8;

  logic [DEPTH-1:0][104:0] queue;
  logic                    read_pointer;
  logic                    write_pointer;
  logic [1:0]              count;
  logic [3:0]              credits;
  logic                    credit_in;

  // Send only after the wake has been high for a cycle, and only with a credit
  logic send;
  logic direct;
  logic store;
  logic [1:0] count_next;

  assign send       = res_wake && credits != 4'd0 && (count != 2'd0 || take);
  assign direct     = count == 2'd0;
  assign store      = take && !(send && direct);
  assign count_next = count + 2'(store) - 2'(send && !direct);
  assign accept     = count != 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= 2'd0;
      credits       <= 4'd0;
      res_wake      <= 1'b0;
      res_valid     <= 1'b0;
    end else begin
      credits   <= credits + 4'(credit_in) - 4'(send);
      count     <= count_next;
      res_valid <= send;
      res_wake  <= expected || count_next != 2'd0 || send;
      if (store) begin
        write_pointer <= !write_pointer;
      end
      if (send && !direct) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Capture the credit port with no reset gate before the flop; no credit comes back while this end is in reset
  always_ff @(posedge clk) begin
    credit_in <= res_credit;
  end

  // Load each entry through its own clock gate; the port register stays on the level's clock, as every port
  // register does
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 1'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      queue[e] <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= direct ? take_data : queue[read_pointer];
    end
  end

  assign sent = send;
  assign busy = res_wake || res_valid || credits != 4'(CREDITS);

endmodule
