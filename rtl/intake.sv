// Dispatch link intake

module intake (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          init_active,

  // Dispatch link
  input  logic          disp_valid,
  input  logic [121:0]  disp_data,
  output logic          disp_credit,

  // Queue head
  output logic          head_valid,
  output logic [121:0]  head_update,
  output logic          head_drop,
  input  logic          pop,

  output logic          busy
);

  localparam int DEPTH = 8;

  // Port flops, with no reset gate between port and flop; no beat arrives in reset, as no credit is out then
  logic         input_valid;
  logic [121:0] input_data;

  always_ff @(posedge clk) begin
    input_valid <= disp_valid;
    input_data  <= disp_data;
  end

  // Reserved opcodes and zero quantities on adds and modifies leave without a context
  logic input_drop;

  assign input_drop = input_data[1:0] == 2'd3 || (input_data[1:0] != 2'd2 && input_data[73:42] == 32'd0);

  // Queue; an update that finds it empty is offered straight from the port flop, and the empty flag is its own
  // flop because it selects all 122 bits of the head
  logic [DEPTH-1:0][121:0] queue;
  logic [DEPTH-1:0]        queue_drop;
  logic [DEPTH-1:0]        read_select;
  logic [2:0]              write_pointer;
  logic [3:0]              count;
  logic [3:0]              count_next;
  logic                    bypass;
  logic                    store;

  assign count_next  = count + 4'(store) - 4'(pop && !bypass);
  assign head_valid  = bypass ? input_valid : 1'b1;
  // Read the head through a one-hot pointer, which keeps the pointer decode off the allocation path
  logic [121:0] queue_head;
  logic         queue_head_drop;

  always_comb begin
    queue_head      = '0;
    queue_head_drop = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        queue_head      = queue_head | queue[e];
        queue_head_drop = queue_head_drop | queue_drop[e];
      end
    end
  end

  assign head_update = bypass ? input_data : queue_head;
  assign head_drop   = bypass ? input_drop : queue_head_drop;
  assign store       = input_valid && !(bypass && pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select   <= DEPTH'(1);
      write_pointer <= 3'd0;
      count         <= 4'd0;
      bypass        <= 1'b1;
    end else begin
      count  <= count_next;
      bypass <= count_next == 4'd0;
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop && !bypass) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Load each entry through its own clock gate, which holds it without a select a bit
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [121:0] entry_inverted;

    always_ff @(posedge entry_clk) begin
      entry_inverted <= ~input_data;
      queue_drop[e]  <= input_drop;
    end

    assign queue[e] = ~entry_inverted;
  end

  // Credits: one per entry, granted only once the book is initialised
  logic [3:0] owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed        <= 4'(DEPTH);
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= !init_active && owed != 4'd0;
      owed        <= owed + 4'(pop) - 4'(!init_active && owed != 4'd0);
    end
  end

  assign busy = input_valid || count != 4'd0 || owed != 4'd0 || disp_credit;

endmodule
