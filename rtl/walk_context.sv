// Walk context

module walk_context (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // Allocation
  input  logic                  chosen,
  input  logic                  allocate,
  input  logic [121:0]          allocate_update,
  input  logic                  allocate_issued,
  input  logic                  blocked,

  // Header
  input  logic                  header_grant,
  input  logic                  header_capture,
  input  logic [62:0]           header_row,
  input  logic [8:0]            header_verdict,

  // Node reads
  input  logic                  read_grant,
  input  logic [3:0][99:0]      bank_data,

  // Free node
  input  logic                  pop_grant,
  input  logic                  pop_exhausted,
  input  logic [9:0]            pop_node,

  // Commit and result
  input  logic                  commit_grant,
  input  logic                  commit_done,
  input  logic                  result_grant,

  // Requests
  output logic                  live,
  output logic                  touch,
  output logic                  release_context,
  output logic                  header_request,
  output logic                  read_request,
  output logic [9:0]            read_address,
  output logic                  pop_request,
  output logic                  commit_request,
  output logic                  result_request,
  output logic                  result_pending,

  // Held state for the commit and the result; node is the new node of an add or the freed node of a delete
  output logic [121:0]          update,
  output logic [62:0]           header,
  output logic [99:0]           current_row,
  output logic [9:0]            current_address,
  output logic                  current_valid,
  output logic [89:0]           previous_row,
  output logic [9:0]            previous_address,
  output logic                  previous_valid,
  output logic [9:0]            node,
  output logic [1:0]            fail_class,
  output logic [3:0][1:0]       commit_writes
);

  typedef enum logic [3:0] {
    FREE,
    ORDER,
    HEADER_REQUEST,
    HEADER_WAIT,
    READ_REQUEST,
    READ_WAIT,
    CHECK,
    NODE_WAIT,
    COMMIT_REQUEST,
    COMMIT,
    RESULT_WAIT
  } state_t;

  // What to do with a captured node
  typedef enum logic [1:0] {
    PURPOSE_CHECK,
    PURPOSE_HOP,
    PURPOSE_NEXT,
    PURPOSE_FINAL
  } purpose_t;

  localparam logic [1:0] OPCODE_ADD    = 2'd0;
  localparam logic [1:0] OPCODE_MODIFY = 2'd1;
  localparam logic [1:0] OPCODE_DELETE = 2'd2;

  // Header verdicts, one-hot; header_store and walk_context use the same positions
  localparam int VERDICT_NEW_EMPTY   = 0;
  localparam int VERDICT_NEW_BEST    = 1;
  localparam int VERDICT_ABSENT      = 2;
  localparam int VERDICT_DUPLICATE   = 3;
  localparam int VERDICT_MODIFY_BEST = 4;
  localparam int VERDICT_DELETE_ONLY = 5;
  localparam int VERDICT_DELETE_BEST = 6;
  localparam int VERDICT_TAIL_CHECK  = 7;
  localparam int VERDICT_WALK        = 8;

  localparam logic [1:0] FAIL_NONE      = 2'd0;
  localparam logic [1:0] FAIL_ABSENT    = 2'd1;
  localparam logic [1:0] FAIL_DUPLICATE = 2'd2;
  localparam logic [1:0] FAIL_NO_NODE   = 2'd3;

  state_t   state;
  state_t   state_next;
  state_t   walk_next;
  state_t   allocation_state;
  purpose_t purpose;
  purpose_t purpose_next;
  logic     read_from_best;
  logic     read_from_best_next;
  logic     read_shift;
  logic     read_shift_next;

  logic     needs_node;
  logic     needs_node_next;
  logic     has_node;
  logic     result_ready;
  logic     result_pending_next;
  logic     result_ready_next;
  logic     previous_valid_next;
  logic     current_valid_next;
  logic [1:0] fail_class_next;
  logic     shift_to_previous;
  logic     save_target;

  // Update fields
  logic [1:0]  opcode;
  logic        side;
  logic [31:0] price;

  assign opcode = update[1:0];
  assign side   = update[2];
  assign price  = update[41:10];

  // Header fields
  logic [9:0]  header_best;
  logic [9:0]  header_tail;

  assign header_best = header[9:0];
  assign header_tail = header[19:10];

  // Compare the current node with the target
  logic [31:0] node_price;
  logic        node_equal;
  logic        node_better;
  logic        node_tail;

  assign node_price  = current_row[31:0];
  assign node_equal  = price == node_price;
  assign node_better = side ? price < node_price : price > node_price;
  assign node_tail   = current_address == header_tail;

  // Leave the walk for the commit, waiting for a free node if one is still due
  state_t finish_state;

  assign finish_state = (needs_node_next && !has_node && fail_class != FAIL_NO_NODE) ? NODE_WAIT : COMMIT_REQUEST;

  // Next state
  always_comb begin
    walk_next           = state;
    allocation_state    = FREE;
    purpose_next        = purpose;
    read_from_best_next = read_from_best;
    read_shift_next     = read_shift;
    needs_node_next     = needs_node;
    result_pending_next = result_pending;
    result_ready_next   = result_ready;
    previous_valid_next = previous_valid;
    current_valid_next  = current_valid;
    fail_class_next     = fail_class;
    shift_to_previous   = 1'b0;
    save_target         = 1'b0;

    case (state)
      FREE: begin
        if (allocate) begin
          needs_node_next     = 1'b0;
          result_pending_next = 1'b0;
          result_ready_next   = 1'b0;
          previous_valid_next = 1'b0;
          current_valid_next  = 1'b0;
          fail_class_next     = FAIL_NONE;
          if (blocked) begin
            allocation_state = ORDER;
          end else if (allocate_issued) begin
            allocation_state = HEADER_WAIT;
          end else begin
            allocation_state = HEADER_REQUEST;
          end
        end
      end

      ORDER: begin
        if (!blocked) begin
          walk_next = HEADER_REQUEST;
        end
      end

      HEADER_REQUEST: begin
        if (header_grant) begin
          walk_next = HEADER_WAIT;
        end
      end

      // Act on the header store's verdict
      HEADER_WAIT: begin
        read_from_best_next = 1'b1;
        read_shift_next     = 1'b0;
        if (header_verdict[VERDICT_NEW_EMPTY]) begin
          needs_node_next     = 1'b1;
          result_pending_next = 1'b1;
          walk_next           = NODE_WAIT;
        end
        if (header_verdict[VERDICT_NEW_BEST]) begin
          needs_node_next     = 1'b1;
          result_pending_next = 1'b1;
          purpose_next        = PURPOSE_FINAL;
          walk_next           = READ_REQUEST;
        end
        if (header_verdict[VERDICT_ABSENT]) begin
          fail_class_next = FAIL_ABSENT;
          walk_next       = COMMIT_REQUEST;
        end
        if (header_verdict[VERDICT_DUPLICATE]) begin
          fail_class_next = FAIL_DUPLICATE;
          walk_next       = COMMIT_REQUEST;
        end
        if (header_verdict[VERDICT_MODIFY_BEST]) begin
          result_pending_next = 1'b1;
          result_ready_next   = 1'b1;
          purpose_next        = PURPOSE_FINAL;
          walk_next           = READ_REQUEST;
        end
        if (header_verdict[VERDICT_DELETE_ONLY]) begin
          result_pending_next = 1'b1;
          result_ready_next   = 1'b1;
          walk_next           = COMMIT_REQUEST;
        end
        if (header_verdict[VERDICT_DELETE_BEST]) begin
          result_pending_next = 1'b1;
          purpose_next        = PURPOSE_NEXT;
          walk_next           = READ_REQUEST;
        end
        if (header_verdict[VERDICT_TAIL_CHECK]) begin
          purpose_next = PURPOSE_CHECK;
          walk_next    = READ_REQUEST;
        end
        if (header_verdict[VERDICT_WALK]) begin
          purpose_next = PURPOSE_HOP;
          walk_next    = READ_REQUEST;
        end
      end

      READ_REQUEST: begin
        if (read_grant) begin
          walk_next = READ_WAIT;
          if (read_shift) begin
            previous_valid_next = 1'b1;
          end
        end
      end

      // Capture the forwarded row and act on it
      READ_WAIT: begin
        read_from_best_next = 1'b0;
        case (purpose)
          PURPOSE_CHECK: begin
            walk_next = CHECK;
          end
          PURPOSE_HOP: begin
            read_shift_next = 1'b1;
            purpose_next    = PURPOSE_CHECK;
            walk_next      = READ_REQUEST;
          end
          PURPOSE_NEXT: begin
            read_shift_next = 1'b0;
            purpose_next    = PURPOSE_FINAL;
            walk_next      = READ_REQUEST;
          end
          default: begin
            current_valid_next = 1'b1;
            if (opcode == OPCODE_DELETE) begin
              result_ready_next = result_pending;
            end
            walk_next = finish_state;
          end
        endcase
      end

      // Compare a walked node with the target
      CHECK: begin
        if (node_equal) begin
          if (opcode == OPCODE_ADD) begin
            fail_class_next = FAIL_DUPLICATE;
            walk_next      = COMMIT_REQUEST;
          end else if (opcode == OPCODE_MODIFY) begin
            current_valid_next = 1'b1;
            walk_next         = COMMIT_REQUEST;
          end else if (node_tail) begin
            save_target        = 1'b1;
            current_valid_next = 1'b0;
            walk_next         = COMMIT_REQUEST;
          end else begin
            save_target     = 1'b1;
            read_shift_next = 1'b0;
            purpose_next    = PURPOSE_FINAL;
            walk_next      = READ_REQUEST;
          end
        end else if (node_better) begin
          if (opcode == OPCODE_ADD) begin
            needs_node_next    = 1'b1;
            current_valid_next = 1'b1;
            walk_next         = finish_state;
          end else begin
            fail_class_next = FAIL_ABSENT;
            walk_next      = COMMIT_REQUEST;
          end
        end else if (node_tail) begin
          if (opcode == OPCODE_ADD) begin
            shift_to_previous   = 1'b1;
            previous_valid_next = 1'b1;
            current_valid_next  = 1'b0;
            needs_node_next     = 1'b1;
            walk_next          = finish_state;
          end else begin
            fail_class_next = FAIL_ABSENT;
            walk_next      = COMMIT_REQUEST;
          end
        end else begin
          read_shift_next = 1'b1;
          purpose_next    = PURPOSE_CHECK;
          walk_next      = READ_REQUEST;
        end
      end

      NODE_WAIT: begin
        if (has_node || fail_class == FAIL_NO_NODE) begin
          walk_next = COMMIT_REQUEST;
        end
      end

      COMMIT_REQUEST: begin
        if (commit_grant) begin
          walk_next = COMMIT;
        end
      end

      COMMIT: begin
        if (commit_done) begin
          if (result_pending && !result_grant) begin
            walk_next = RESULT_WAIT;
          end else begin
            walk_next = FREE;
          end
        end
      end

      RESULT_WAIT: begin
        if (result_grant) begin
          walk_next = FREE;
        end
      end

      default: begin
        walk_next = FREE;
      end
    endcase

    // A free node arrives, or none is left
    if (pop_grant) begin
      if (pop_exhausted) begin
        fail_class_next     = FAIL_NO_NODE;
        result_pending_next = 1'b0;
        result_ready_next   = 1'b0;
      end else if (result_pending) begin
        result_ready_next = 1'b1;
      end
    end

    // The result has left
    if (result_grant) begin
      result_pending_next = 1'b0;
      result_ready_next   = 1'b0;
    end
  end

  // A free context only waits for the allocation; the walk states never look at it
  assign state_next = state == FREE ? allocation_state : walk_next;

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= FREE;
      needs_node     <= 1'b0;
      has_node       <= 1'b0;
      result_pending <= 1'b0;
      result_ready   <= 1'b0;
      previous_valid <= 1'b0;
      current_valid  <= 1'b0;
      fail_class     <= FAIL_NONE;
    end else begin
      state          <= state_next;
      needs_node     <= needs_node_next;
      result_pending <= result_pending_next;
      result_ready   <= result_ready_next;
      previous_valid <= previous_valid_next;
      current_valid  <= current_valid_next;
      fail_class     <= fail_class_next;
      if (allocate) begin
        has_node <= 1'b0;
      end else if (pop_grant && !pop_exhausted) begin
        has_node <= 1'b1;
      end
    end
  end

  // Walk registers
  always_ff @(posedge clk) begin
    purpose        <= purpose_next;
    read_from_best <= read_from_best_next;
    read_shift     <= read_shift_next;
  end

  // Enables of the held registers
  // Each group is loaded through a clock gate of its own, since an ASAP7 flop has no enable and a held bit would
  // otherwise cost a select. The free context chosen for the next allocation follows the queue head, so that
  // allocation only has to move the state, and the other free contexts hold theirs without a clock.
  logic load_update;
  logic load_current_address;
  logic load_current_row;
  logic load_previous;
  logic load_node;
  logic take_deleted;

  assign take_deleted         = state == HEADER_WAIT
                             && (header_verdict[VERDICT_DELETE_ONLY] || header_verdict[VERDICT_DELETE_BEST]);
  assign load_update          = state == FREE && chosen;
  assign load_current_address = state == READ_REQUEST && read_grant;
  assign load_current_row     = state == READ_WAIT;
  assign load_previous        = (state == READ_REQUEST && read_grant && read_shift) || shift_to_previous;
  assign load_node            = take_deleted || save_target || (pop_grant && !pop_exhausted);

  // Gate each group
  logic update_clk;
  logic header_clk;
  logic current_address_clk;
  logic current_row_clk;
  logic previous_clk;
  logic node_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (load_update),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_capture),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  clock_gate u_current_address_gate (
    .clk         (clk),
    .enable      (load_current_address),
    .test_enable (test_enable),
    .gated_clk   (current_address_clk)
  );

  clock_gate u_current_row_gate (
    .clk         (clk),
    .enable      (load_current_row),
    .test_enable (test_enable),
    .gated_clk   (current_row_clk)
  );

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (load_previous),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (load_node),
    .test_enable (test_enable),
    .gated_clk   (node_clk)
  );

  // Held update, header, walk rows and node addresses
  always_ff @(posedge update_clk) begin
    update <= allocate_update;
  end

  always_ff @(posedge header_clk) begin
    header <= header_row;
  end

  always_ff @(posedge current_address_clk) begin
    current_address <= read_address;
  end

  always_ff @(posedge current_row_clk) begin
    current_row <= bank_data[current_address[1:0]];
  end

  // Keep the previous row inverted: it is a copy of the current row's flops, whose only output is inverted, so the
  // copy then needs no inverter a bit
  logic [89:0] previous_row_inverted;

  always_ff @(posedge previous_clk) begin
    previous_row_inverted <= ~current_row[89:0];
    previous_address      <= current_address;
  end

  assign previous_row = ~previous_row_inverted;

  always_ff @(posedge node_clk) begin
    if (take_deleted) begin
      node <= header_row[9:0];
    end else if (save_target) begin
      node <= current_address;
    end else begin
      node <= pop_node;
    end
  end

  // Count the node writes of this context's commit in each bank
  // A freed node is counted as if it went to the list, since the buffer's room is known only at the commit.
  logic       writes;
  logic       relinks;
  logic [1:0] first_bank;

  assign writes     = fail_class == FAIL_NONE;
  assign relinks    = writes && (opcode == OPCODE_ADD || (opcode == OPCODE_DELETE && previous_valid && current_valid));
  assign first_bank = opcode == OPCODE_MODIFY ? current_address[1:0] : node[1:0];

  always_comb begin
    commit_writes = '0;
    for (int b = 0; b < 4; b++) begin
      if (writes && first_bank == 2'(b)) begin
        commit_writes[b] = commit_writes[b] + 2'd1;
      end
      if (relinks && previous_valid && previous_address[1:0] == 2'(b)) begin
        commit_writes[b] = commit_writes[b] + 2'd1;
      end
      if (relinks && current_valid && current_address[1:0] == 2'(b)) begin
        commit_writes[b] = commit_writes[b] + 2'd1;
      end
    end
  end

  // Requests
  // A context is made youngest in every cycle in which it waits for no grant, so its age is the time its wait began.
  assign live            = state != FREE;
  assign touch           = !(state inside {HEADER_REQUEST, READ_REQUEST, NODE_WAIT, COMMIT_REQUEST, RESULT_WAIT});
  assign release_context = (state == COMMIT && commit_done && (!result_pending || result_grant))
                        || (state == RESULT_WAIT && result_grant);
  assign header_request  = state == HEADER_REQUEST;
  assign read_request    = state == READ_REQUEST;
  assign read_address    = read_from_best ? header_best : current_row[99:90];
  assign pop_request     = live && needs_node && !has_node && fail_class != FAIL_NO_NODE;
  assign commit_request  = state == COMMIT_REQUEST;
  assign result_request  = result_ready;

endmodule
