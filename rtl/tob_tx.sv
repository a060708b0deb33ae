// Top-of-book transmitter

module tob_tx (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic [1:0]        beat_valid,
  input  logic [1:0][106:0] beat,
  input  logic              tob_tready,
  input  logic [3:0]        engine_number,
  output logic              tob_tvalid,
  output logic [127:0]      tob_tdata,
  output logic              pop,
  output logic              busy
);

  // Output register and a three-entry store behind it
  logic              out_valid;
  logic [106:0]      out_data;
  logic [2:0][106:0] store;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [1:0]        count;

  assign pop = out_valid & tob_tready;

  // Order the new beats
  logic         first_valid;
  logic         second_valid;
  logic [106:0] first;

  assign first_valid  = beat_valid[0] | beat_valid[1];
  assign second_valid = beat_valid[0] & beat_valid[1];
  assign first        = beat_valid[0] ? beat[0] : beat[1];

  // Write every new beat into the store
  // A beat that goes straight to the output is written too and passed by the read pointer, so tob_tready steers
  // only the output register and the read side.
  logic [1:0] pushes;
  logic [1:0] next_write;
  logic [1:0] after_next_write;

  assign pushes           = {1'b0, first_valid} + {1'b0, second_valid};
  assign next_write       = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  assign after_next_write = (next_write == 2'd2) ? 2'd0 : next_write + 2'd1;

  for (genvar j = 0; j < 3; j++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;

    assign take_first  = first_valid && write_pointer == 2'(j);
    assign take_second = second_valid && next_write == 2'(j);

    // Load the entry through a clock gate of its own
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store[j] <= take_first ? first : beat[1];
    end
  end

  // Select the oldest stored beat
  // The read pointer counts 0 to 2, so its value 3 is never reached and selects entry 2.
  logic [106:0] stored;

  assign stored = read_pointer[1] ? store[2] : (read_pointer[0] ? store[1] : store[0]);

  // Load the output register with the oldest beat
  // With the store empty the read pointer equals the write pointer, so the oldest beat is the first new one.
  logic take;
  logic held;

  assign held = count != 2'd0;
  assign take = (~out_valid | pop) & (held | first_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (~out_valid | pop) begin
      out_valid <= held | first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (held) begin
        out_data <= stored;
      end else begin
        out_data <= first;
      end
    end
  end

  // Move the pointers
  logic [1:0] next_read;

  assign next_read = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (take) begin
        read_pointer <= next_read;
      end
      if (pushes == 2'd1) begin
        write_pointer <= next_write;
      end else if (pushes == 2'd2) begin
        write_pointer <= after_next_write;
      end
      count <= count + pushes - 2'(take);
    end
  end

  // Tag every beat with the engine number
  // The chip ties the number, so the register has no reset or enable and only ever reloads the value it holds.
  logic [3:0] engine_tag;

  always_ff @(posedge clk) begin
    engine_tag <= engine_number;
  end

  // The synchronised reset asserts without a clock, and the valid falls with it
  assign tob_tvalid = out_valid & ~reset;
  assign tob_tdata  = {17'b0, engine_tag, out_data};
  assign busy       = out_valid;

  // Check the reservation and the pointers
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (read_pointer != 2'd3 && write_pointer != 2'd3)
        else $error("tob_tx: a pointer left 0 to 2");
      assert ({1'b0, count} + {1'b0, pushes} <= 3'd3 + {2'b0, take})
        else $error("tob_tx: beat arrived at a full buffer");
    end
  end

endmodule
