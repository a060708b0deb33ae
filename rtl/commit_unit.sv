// Commit unit

module commit_unit #(
  parameter int WALK_CONTEXTS = 16,
  parameter int DEPTH         = 3
) (
  input  logic                      clk,
  input  logic                      reset,

  // Context selection, with the granted context's kind of commit and its node banks
  input  logic [WALK_CONTEXTS-1:0]  grant,
  input  logic [1:0]                grant_opcode,
  input  logic [1:0]                grant_fail_class,
  input  logic                      grant_current_valid,
  input  logic                      grant_previous_valid,
  input  logic [5:0]                grant_banks,
  input  logic [3:0][1:0]           grant_writes,
  output logic                      accept,
  output logic [WALK_CONTEXTS-1:0]  select,
  output logic [WALK_CONTEXTS-1:0]  done,

  // Selected context
  input  logic [89:2]               update,
  input  logic [62:0]               header,
  input  logic [99:0]               current_row,
  input  logic [9:0]                current_address,
  input  logic [89:0]               previous_row,
  input  logic [9:0]                previous_address,
  input  logic [9:0]                node,

  // Free list
  input  logic [9:0]                free_head,
  input  logic                      buffer_room,
  input  logic                      refill_inflight,
  output logic                      push,
  output logic                      push_to_list,
  output logic [9:0]                push_node,
  output logic                      refill_block,

  // Node writes
  input  logic [3:0][2:0]           queue_count_next,
  output logic [3:0]                drain_request,
  output logic                      enqueue,
  output logic [2:0]                slot_valid,
  output logic [2:0][9:0]           slot_address,
  output logic [2:0][107:0]         slot_data,

  // Header write
  output logic                      header_write,
  output logic [7:0]                header_row,
  output logic [63:0]               header_data,

  output logic                      event_absent,
  output logic                      event_duplicate,
  output logic                      event_no_node
);

  localparam logic [1:0] OPCODE_ADD    = 2'd0;
  localparam logic [1:0] OPCODE_MODIFY = 2'd1;
  localparam logic [1:0] OPCODE_DELETE = 2'd2;

  logic valid;
  logic header_done;
  logic complete;

  // Held copy of the commit's control, so that the queue slots do not wait for the context mux
  logic [1:0] opcode;
  logic [1:0] fail_class;
  logic       current_valid;
  logic       previous_valid;
  logic [1:0] node_bank;
  logic [1:0] current_bank;
  logic [1:0] previous_bank;
  logic [3:0][1:0] held_writes;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_writes    <= grant_writes;
      select         <= grant;
      opcode         <= grant_opcode;
      fail_class     <= grant_fail_class;
      current_valid  <= grant_current_valid;
      previous_valid <= grant_previous_valid;
      node_bank      <= grant_banks[1:0];
      current_bank   <= grant_banks[3:2];
      previous_bank  <= grant_banks[5:4];
    end
  end

  // Update fields
  logic        fail;
  logic        is_add;
  logic        is_delete;
  logic [7:0]  owner;
  logic [31:0] price;
  logic [47:0] quantity_orders;

  assign fail            = fail_class != 2'd0;
  assign is_add          = opcode == OPCODE_ADD;
  assign is_delete       = opcode == OPCODE_DELETE;
  assign owner           = update[9:2];
  assign price           = update[41:10];
  assign quantity_orders = update[89:42];

  logic [10:0] header_depth;

  assign header_depth = header[30:20];

  // Stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid       <= 1'b0;
      header_done <= 1'b0;
    end else begin
      if (accept) begin
        valid       <= |grant;
        header_done <= 1'b0;
      end else if (header_write) begin
        header_done <= 1'b1;
      end
    end
  end

  // New node, or the modified node, or the freed node linked to the list head
  logic [9:0]   new_next;
  logic [9:0]   new_previous;
  logic [107:0] new_row;
  logic [107:0] modified_row;
  logic [107:0] freed_row;

  assign new_next     = current_valid ? current_address : 10'd0;
  assign new_previous = previous_valid ? previous_address : 10'd0;
  assign new_row      = {owner, new_next, new_previous, quantity_orders, price};
  assign modified_row = {owner, current_row[99:80], quantity_orders, current_row[31:0]};
  assign freed_row    = {8'd0, free_head, 90'd0};

  // Neighbour links
  logic [9:0] previous_link;
  logic [9:0] current_link;
  logic       relink;

  assign previous_link = is_add ? node : current_address;
  assign current_link  = is_add ? node : previous_address;
  assign relink        = is_add || (previous_valid && current_valid);

  always_comb begin
    slot_valid[1]   = !fail && !(opcode == OPCODE_MODIFY) && previous_valid && relink;
    slot_address[1] = {previous_address[9:2], previous_bank};
    slot_data[1]    = {owner, previous_link, previous_row};
    slot_valid[2]   = !fail && !(opcode == OPCODE_MODIFY) && current_valid && relink;
    slot_address[2] = {current_address[9:2], current_bank};
    slot_data[2]    = {owner, current_row[99:90], current_link, current_row[79:0]};
    case (opcode)
      OPCODE_ADD: begin
        slot_valid[0]   = !fail;
        slot_address[0] = {node[9:2], node_bank};
        slot_data[0]    = new_row;
      end
      OPCODE_MODIFY: begin
        slot_valid[0]   = !fail;
        slot_address[0] = {current_address[9:2], current_bank};
        slot_data[0]    = modified_row;
      end
      default: begin
        slot_valid[0]   = !fail && is_delete && push_to_list;
        slot_address[0] = {node[9:2], node_bank};
        slot_data[0]    = freed_row;
      end
    endcase
  end

  // Header of the side after the update
  always_comb begin
    header_row  = owner;
    header_data = {1'b1, header};
    if (is_add) begin
      header_data[63]    = 1'b1;
      header_data[30:20] = header_depth + 11'd1;
      if (!previous_valid) begin
        header_data[9:0]   = node;
        header_data[62:31] = price;
      end
      if (!current_valid) begin
        header_data[19:10] = node;
      end
    end else if (header_depth == 11'd1) begin
      header_data = 64'd0;
    end else begin
      header_data[30:20] = header_depth - 11'd1;
      if (!previous_valid) begin
        header_data[9:0]   = current_address;
        header_data[62:31] = current_row[31:0];
      end
      if (!current_valid) begin
        header_data[19:10] = previous_address;
      end
    end
  end

  assign header_write = valid && !fail && opcode != OPCODE_MODIFY && !header_done;

  // Room in every bank queue, decided a cycle ahead into a flop from the queues as they will stand after this edge:
  // for a new commit, or for a waiting one. A bank short of room is flagged to the node store, which then drains
  // its queue ahead of reads, so that reads cannot starve a waiting commit.
  logic       room;
  logic [3:0] short_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (accept) begin
        short_next[b] = 4'(queue_count_next[b]) + 4'(grant_writes[b]) > 4'(DEPTH);
      end else begin
        short_next[b] = 4'(queue_count_next[b]) + 4'(held_writes[b]) > 4'(DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_request <= '0;
    end else begin
      drain_request <= short_next;
    end
  end

  assign room = ~|drain_request;

  // A freed node waits for a refill in flight when the buffer is full
  logic push_ready;

  assign push_to_list = !buffer_room;
  assign push_ready   = !is_delete || buffer_room || !refill_inflight;
  assign complete     = valid && (fail || (room && push_ready));

  assign accept       = !valid || complete;
  assign done         = complete ? select : '0;
  assign enqueue      = complete && !fail;
  assign push         = complete && !fail && is_delete;
  assign push_node    = node;
  assign refill_block = valid && !fail && is_delete;

  assign event_absent    = complete && fail_class == 2'd1;
  assign event_duplicate = complete && fail_class == 2'd2;
  assign event_no_node   = complete && fail_class == 2'd3;

endmodule
