// Free list

module free_list (
  input  logic                  clk,
  input  logic                  reset,

  // Refill reads of the head node
  output logic                  refill_request,
  output logic [9:0]            refill_address,
  input  logic                  refill_grant,
  input  logic                  refill_block,
  input  logic [3:0][99:0]      forward_data,

  // Allocation from the prefetch buffer
  output logic                  pop_available,
  output logic                  pop_exhausted,
  output logic [9:0]            pop_node,
  input  logic                  pop,

  // Freed nodes
  input  logic                  push,
  input  logic                  push_to_list,
  input  logic [9:0]            push_node,
  output logic [9:0]            head,
  output logic                  buffer_room,
  output logic                  refill_inflight,

  output logic [10:0]           free_count,
  output logic                  busy
);

  localparam int BUFFER = 4;

  logic [BUFFER-1:0][9:0] buffer;
  logic [2:0]             buffer_count;
  logic [10:0]            list_count;
  logic [9:0]             refill_node;

  // A refill is read only when its node has a place waiting in the buffer
  assign refill_request = buffer_count < 3'(BUFFER) && list_count != 11'd0 && !refill_inflight && !refill_block;
  assign refill_address = head;

  assign pop_available = buffer_count != 3'd0;
  assign pop_exhausted = free_count == 11'd0;
  assign pop_node      = buffer[2'(buffer_count - 3'd1)];

  // The returning head row gives the next head
  logic [9:0] refill_next;

  assign refill_next = forward_data[refill_node[1:0]][99:90];

  // Pop from the top, then place a pushed node and a refilled node above what remains
  logic                   push_buffer;
  logic [2:0]             after_pop;
  logic [2:0]             after_push;
  logic [BUFFER-1:0][9:0] buffer_next;
  logic [2:0]             count_next;

  assign push_buffer = push && !push_to_list;
  assign after_pop   = buffer_count - 3'(pop);
  assign after_push  = after_pop + 3'(push_buffer);
  assign count_next  = after_push + 3'(refill_inflight);

  always_comb begin
    buffer_next = buffer;
    for (int e = 0; e < BUFFER; e++) begin
      if (push_buffer && after_pop == 3'(e)) begin
        buffer_next[e] = push_node;
      end
      if (refill_inflight && after_push == 3'(e)) begin
        buffer_next[e] = refill_node;
      end
    end
  end

  // Start with nodes 0 to 3 in the buffer and 4 to 1023 threaded from head 4. The room flag is a flop of its
  // own because the commit's slots depend on it.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < BUFFER; e++) begin
        buffer[e] <= 10'(e);
      end
      buffer_count    <= 3'(BUFFER);
      head            <= 10'(BUFFER);
      list_count      <= 11'(1024 - BUFFER);
      free_count      <= 11'd1024;
      refill_inflight <= 1'b0;
      buffer_room     <= 1'b0;
    end else begin
      buffer          <= buffer_next;
      buffer_count    <= count_next;
      refill_inflight <= refill_grant;
      buffer_room     <= count_next + 3'(refill_grant) < 3'(BUFFER);
      if (push && !pop) begin
        free_count <= free_count + 11'd1;
      end else if (pop && !push) begin
        free_count <= free_count - 11'd1;
      end
      if (refill_inflight) begin
        head       <= refill_next;
        list_count <= list_count - 11'd1;
      end else if (push && push_to_list) begin
        head       <= push_node;
        list_count <= list_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_grant) begin
      refill_node <= head;
    end
  end

  // Check the buffer bounds
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (after_push + 3'(refill_inflight) <= 3'(BUFFER) && !(pop && buffer_count == 3'd0))
        else $error("free_list: prefetch buffer overflow or pop from an empty buffer");
    end
  end

  // Keep the clock while the buffer can still be refilled
  assign busy = (buffer_count < 3'(BUFFER) && list_count != 11'd0) || refill_inflight;

endmodule
