// Result queue of one partition

module result_queue #(
  parameter int WIDTH = 105,
  parameter int DEPTH = 8,
  parameter int KEY_WIDTH = 7
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head_data,
  output logic [KEY_WIDTH-1:0] head_key
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // Store each entry through a clock gate of its own
  // The entries are kept inverted: they copy the merge's input flops, whose only output is inverted, so the copy
  // then needs no inverter a bit.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_inverted;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_inverted <= ~push_data;
    end

    assign entry[e] = ~entry_inverted;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      nonempty      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count    <= count + 1'b1;
        nonempty <= 1'b1;
      end else if (pop && !push) begin
        count    <= count - 1'b1;
        nonempty <= count != 1;
      end
    end
  end

  assign head_data = entry[read_pointer];

  // Keep a registered copy of the head's key
  // The key selects and addresses the SRAM, so it must not wait for the read pointer's wide multiplexer.
  logic [POINTER_BITS-1:0] next_pointer;

  assign next_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (pop && count > 1) begin
      head_key <= entry[next_pointer][KEY_WIDTH-1:0];
    end else if (push && (count == 0 || (pop && count == 1))) begin
      head_key <= push_data[KEY_WIDTH-1:0];
    end
  end

  // Check the credit bound
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)))
        else $error("result_queue: push into a full queue");
      assert (!(pop && !nonempty))
        else $error("result_queue: pop from an empty queue");
      assert (!nonempty || head_key == head_data[KEY_WIDTH-1:0])
        else $error("result_queue: head key differs from the head");
    end
  end

endmodule
