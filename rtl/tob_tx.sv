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

  assign pop = entry_valid[0] & tob_tready;

  // Prepare the buffer with and without a sent beat
  // tob_tready arrives late from its port, so it only selects between the two at the last stage.
  logic [1:0][3:0]        base_valid;
  logic [1:0][3:0][106:0] base;

  assign base_valid[0] = entry_valid;
  assign base[0]       = entry;
  assign base_valid[1] = {1'b0, entry_valid[3:1]};
  assign base[1]       = {entry[3], entry[3:1]};

  // Append up to two new beats behind the held ones
  // Merge reserved an entry for every beat when it issued the read, so neither can find the buffer full.
  logic              first_valid;
  logic              second_valid;
  logic [106:0]      first;
  logic [1:0][3:0]   first_slot;
  logic [1:0][3:0]   second_slot;
  logic [1:0][3:0]   next_valid;
  logic [1:0][3:0][106:0] next;

  assign first_valid  = beat_valid[0] | beat_valid[1];
  assign second_valid = beat_valid[0] & beat_valid[1];
  assign first        = beat_valid[0] ? beat[0] : beat[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first_slot[k]  = ~base_valid[k] & {base_valid[k][2:0], 1'b1};
      second_slot[k] = ~base_valid[k] & ~{base_valid[k][2:0], 1'b1} & {base_valid[k][1:0], 2'b10};
      next_valid[k]  = base_valid[k] | (first_slot[k] & {4{first_valid}}) | (second_slot[k] & {4{second_valid}});
      for (int i = 0; i < 4; i++) begin
        if (first_slot[k][i] && first_valid) begin
          next[k][i] = first;
        end else if (second_slot[k][i] && second_valid) begin
          next[k][i] = beat[1];
        end else begin
          next[k][i] = base[k][i];
        end
      end
    end
  end

  // Take the sent beat out
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= next_valid[1];
    end else begin
      entry_valid <= next_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry <= next[1];
    end else begin
      entry <= next[0];
    end
  end

  assign tob_tvalid = entry_valid[0];
  assign tob_tdata  = {21'b0, entry[0]};
  assign busy       = entry_valid[0];

  // Check the reservation
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(first_valid && !pop && entry_valid[3]) && !(second_valid && !pop && entry_valid[2]))
        else $error("tob_tx: beat arrived at a full buffer");
      assert (!(second_valid && pop && entry_valid[3]))
        else $error("tob_tx: beat arrived at a full buffer");
    end
  end

endmodule
