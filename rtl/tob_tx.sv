// Top-of-book transmitter

module tob_tx (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        beat_valid,
  input  logic [1:0][106:0] beat,
  input  logic              tob_tready,
  output logic              tob_tvalid,
  output logic [127:0]      tob_tdata,
  output logic              pop,
  output logic              busy
);

  // Four entries, the first of which drives the port
  logic [3:0]        entry_valid;
  logic [3:0][106:0] entry;
  logic [3:0]        shifted_valid;
  logic [3:0][106:0] shifted;
  logic              first_valid;
  logic              second_valid;
  logic [106:0]      first;

  assign pop = entry_valid[0] & tob_tready;

  // Shift out the sent beat
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (pop) begin
        shifted_valid[i] = (i < 3) ? entry_valid[(i + 1) % 4] : 1'b0;
        shifted[i]       = entry[(i + 1) % 4];
      end else begin
        shifted_valid[i] = entry_valid[i];
        shifted[i]       = entry[i];
      end
    end
  end

  // Append up to two new beats behind the held ones
  // Merge reserved an entry for every beat when it issued the read, so neither can find the buffer full.
  assign first_valid  = beat_valid[0] | beat_valid[1];
  assign second_valid = beat_valid[0] & beat_valid[1];
  assign first        = beat_valid[0] ? beat[0] : beat[1];

  logic [3:0] first_slot;
  logic [3:0] second_slot;

  assign first_slot  = ~shifted_valid & {shifted_valid[2:0], 1'b1};
  assign second_slot = ~shifted_valid & ~{shifted_valid[2:0], 1'b1} & {shifted_valid[1:0], 2'b10};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | (first_slot & {4{first_valid}}) | (second_slot & {4{second_valid}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (shifted_valid[i]) begin
        entry[i] <= shifted[i];
      end else if (first_slot[i] && first_valid) begin
        entry[i] <= first;
      end else if (second_slot[i] && second_valid) begin
        entry[i] <= beat[1];
      end
    end
  end

  assign tob_tvalid = entry_valid[0];
  assign tob_tdata  = {21'b0, entry[0]};
  assign busy       = entry_valid[0];

  // Check the reservation
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(first_valid && shifted_valid[3]) && !(second_valid && shifted_valid[2]))
        else $error("tob_tx: beat arrived at a full buffer");
    end
  end

endmodule
