// Forwarding monitor

module forward_monitor #(
  parameter int DEPTH = 3
) (
  input logic                          clk,
  input logic [3:0]                    read,
  input logic [3:0][7:0]               read_row,
  input logic [3:0][DEPTH-1:0]         entry_valid,
  input logic [3:0][DEPTH-1:0][7:0]    entry_row,
  input logic [3:0][DEPTH-1:0][107:0]  entry_data,
  input logic [3:0][99:0]              bank_data,
  input logic [3:0][99:0]              data
);

  longint captures [0:3];
  longint forwarded [0:3];
  longint changed [0:3];
  longint wrong [0:3];
  longint multiple [0:3];
  longint tail [0:3];
  logic [3:0]      pending = '0;
  logic [3:0][7:0] pending_row;
  string partition = "?";

  // Name the partition from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_partition_") partition = path.substr(i + 12, i + 12);
    end
    for (int b = 0; b < 4; b++) begin
      captures[b] = 0;
      forwarded[b] = 0;
      changed[b] = 0;
      wrong[b] = 0;
      multiple[b] = 0;
      tail[b] = 0;
    end
  end

  // Work out the youngest row of every captured read and compare it with the unit's output, and count the captures
  // that meet more than one queued write to their row, and those in which the two youngest entries of a full queue
  // both match
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pending[b] && obe_engine_tb.cycle >= 8) begin
        logic        hit;
        logic        tail_pair;
        int          match_count;
        logic [99:0] queued;
        logic [99:0] expected;
        hit = 1'b0;
        match_count = 0;
        queued = '0;
        for (int e = 0; e < DEPTH; e++) begin
          if (entry_valid[b][e] && entry_row[b][e] == pending_row[b]) begin
            hit = 1'b1;
            match_count++;
            queued = entry_data[b][e][99:0];
          end
        end
        tail_pair = entry_valid[b][DEPTH-1] && entry_row[b][DEPTH-1] == pending_row[b]
                    && entry_row[b][DEPTH-2] == pending_row[b];
        expected = hit ? queued : bank_data[b];
        captures[b]++;
        if (hit) begin
          forwarded[b]++;
          if (queued != bank_data[b]) changed[b]++;
          if (match_count > 1) multiple[b]++;
          if (tail_pair) tail[b]++;
          $display("- forward cycle %0d partition %s bank %0d row %0d price %0d quantity %0d next %0d tail %0d matches %0d changed %0d",
                   obe_engine_tb.cycle, partition, b, pending_row[b], queued[31:0], queued[63:32], queued[99:90],
                   tail_pair, match_count, queued != bank_data[b]);
        end
        if (data[b] !== expected) begin
          wrong[b]++;
          $display("- forward wrong cycle %0d partition %s bank %0d row %0d: unit gave %h, youngest row is %h",
                   obe_engine_tb.cycle, partition, b, pending_row[b], data[b], expected);
        end
      end
    end
    pending <= read;
    for (int b = 0; b < 4; b++) begin
      if (read[b]) pending_row[b] <= read_row[b];
    end
  end

  final begin
    for (int b = 0; b < 4; b++) begin
      $display("FORWARD partition %s bank %0d captures %0d forwarded %0d changed %0d wrong %0d multiple %0d tail %0d",
               partition, b, captures[b], forwarded[b], changed[b], wrong[b], multiple[b], tail[b]);
    end
  end

endmodule

// Attach a monitor to the forwarding stage of every partition
bind forward_unit forward_monitor #(
  .DEPTH (DEPTH)
) u_forward_monitor (
  .clk         (clk),
  .read        (read),
  .read_row    (read_row),
  .entry_valid (entry_valid),
  .entry_row   (entry_row),
  .entry_data  (entry_data),
  .bank_data   (bank_data),
  .data        (data)
);
