// Commit unit

module commit_unit #(
  parameter int WALK_CONTEXTS = 16,
  parameter int DEPTH         = 4
) (
  input  logic                      clk,
  input  logic                      reset,

  // Context selection
  input  logic [WALK_CONTEXTS-1:0]  grant,
  output logic                      accept,
  output logic [WALK_CONTEXTS-1:0]  select,
  output logic [WALK_CONTEXTS-1:0]  done,

  // Selected context
  input  logic [89:0]               update,
  input  logic [63:0]               header,
  input  logic [127:0]              current_row,
  input  logic [9:0]                current_address,
  input  logic                      current_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]              previous_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]                previous_address,
  input  logic                      previous_valid,
  input  logic [9:0]                target_address,
  input  logic [9:0]                node,
  input  logic [1:0]                fail_class,

  // Free list
  input  logic [9:0]                free_head,
  input  logic                      buffer_room,
  input  logic                      refill_inflight,
  output logic                      push,
  output logic                      push_to_list,
  output logic [9:0]                push_node,
  output logic                      refill_block,

  // Node writes
  input  logic [3:0][2:0]           queue_count,
  output logic                      enqueue,
  output logic [2:0]                slot_valid,
  output logic [2:0][9:0]           slot_address,
  output logic [2:0][127:0]         slot_data,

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

  // Update fields
  logic [1:0]  opcode;
  logic        fail;
  logic        is_add;
  logic        is_delete;
  logic [7:0]  owner;
  logic [31:0] price;
  logic [47:0] quantity_orders;

  assign opcode          = update[1:0];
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

  always_ff @(posedge clk) begin
    if (accept) begin
      select <= grant;
    end
  end

  // New node, or the modified node, or the freed node linked to the list head
  logic [9:0]   new_next;
  logic [9:0]   new_previous;
  logic [127:0] new_row;
  logic [127:0] modified_row;
  logic [127:0] freed_row;

  assign new_next     = current_valid ? current_address : 10'd0;
  assign new_previous = previous_valid ? previous_address : 10'd0;
  assign new_row      = {20'd0, owner, new_next, new_previous, quantity_orders, price};
  assign modified_row = {current_row[127:80], quantity_orders, current_row[31:0]};
  assign freed_row    = {28'd0, free_head, 90'd0};

  // Neighbour links
  logic [9:0] previous_link;
  logic [9:0] current_link;
  logic       relink;

  assign previous_link = is_add ? node : current_address;
  assign current_link  = is_add ? node : previous_address;
  assign relink        = is_add || (previous_valid && current_valid);

  always_comb begin
    slot_valid[1]   = !fail && !(opcode == OPCODE_MODIFY) && previous_valid && relink;
    slot_address[1] = previous_address;
    slot_data[1]    = {previous_row[127:100], previous_link, previous_row[89:0]};
    slot_valid[2]   = !fail && !(opcode == OPCODE_MODIFY) && current_valid && relink;
    slot_address[2] = current_address;
    slot_data[2]    = {current_row[127:90], current_link, current_row[79:0]};
    case (opcode)
      OPCODE_ADD: begin
        slot_valid[0]   = !fail;
        slot_address[0] = node;
        slot_data[0]    = new_row;
      end
      OPCODE_MODIFY: begin
        slot_valid[0]   = !fail;
        slot_address[0] = current_address;
        slot_data[0]    = modified_row;
      end
      default: begin
        slot_valid[0]   = !fail && is_delete && push_to_list;
        slot_address[0] = target_address;
        slot_data[0]    = freed_row;
      end
    endcase
  end

  // Header of the side after the update
  always_comb begin
    header_row  = owner;
    header_data = header;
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

  // Room for three writes in every bank queue; the exact count per bank would put the context mux on this path
  logic room;

  always_comb begin
    room = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (queue_count[b] > 3'(DEPTH - 3)) begin
        room = 1'b0;
      end
    end
  end

  // A freed node waits for a refill in flight when the buffer is full
  logic push_ready;

  assign push_to_list = !buffer_room;
  assign push_ready   = !is_delete || buffer_room || !refill_inflight;
  assign complete     = valid && (fail || (room && push_ready));

  assign accept       = !valid || complete;
  assign done         = complete ? select : '0;
  assign enqueue      = complete && !fail;
  assign push         = complete && !fail && is_delete;
  assign push_node    = target_address;
  assign refill_block = valid && !fail && is_delete;

  assign event_absent    = complete && fail_class == 2'd1;
  assign event_duplicate = complete && fail_class == 2'd2;
  assign event_no_node   = complete && fail_class == 2'd3;

endmodule
