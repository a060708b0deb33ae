// Walk context table

module context_table #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  // Intake queue head
  input  logic                      head_valid,
  input  logic [121:0]              head_update,
  input  logic                      head_drop,
  output logic                      head_pop,
  output logic                      event_reserved,
  output logic                      event_zero,
  output logic                      event_stall,

  // Header port
  input  logic                      header_busy,
  output logic                      header_read,
  output logic [7:0]                header_read_row,
  output logic [WALK_CONTEXTS-1:0]  header_read_owner,
  output logic [31:0]               header_read_price,
  output logic                      header_read_side,
  output logic [1:0]                header_read_opcode,
  input  logic                      header_capture,
  input  logic [WALK_CONTEXTS-1:0]  header_capture_owner,
  input  logic [62:0]               header_row,
  input  logic [8:0]                header_verdict,

  // Bank reads
  input  logic [3:0]                bank_ready,
  input  logic                      refill_request,
  input  logic [9:0]                refill_address,
  output logic                      refill_grant,
  output logic [3:0]                bank_read,
  output logic [3:0][7:0]           bank_read_row,
  input  logic [3:0][99:0]          bank_data,

  // Free nodes
  input  logic                      pop_available,
  input  logic                      pop_exhausted,
  input  logic [9:0]                pop_node,
  output logic                      pop_take,

  // Commit
  input  logic                      commit_accept,
  input  logic [WALK_CONTEXTS-1:0]  commit_select,
  input  logic [WALK_CONTEXTS-1:0]  commit_done,
  output logic [WALK_CONTEXTS-1:0]  commit_grant,
  output logic [1:0]                commit_grant_opcode,
  output logic [1:0]                commit_grant_fail_class,
  output logic                      commit_grant_current_valid,
  output logic                      commit_grant_previous_valid,
  output logic [5:0]                commit_grant_banks,
  output logic [3:0][1:0]           commit_grant_writes,
  output logic [89:2]               commit_update,
  output logic [62:0]               commit_header,
  output logic [99:0]               commit_current_row,
  output logic [9:0]                commit_current_address,
  output logic [89:0]               commit_previous_row,
  output logic [9:0]                commit_previous_address,
  output logic [9:0]                commit_node,

  // Result
  input  logic                      result_accept,
  output logic                      result_take,
  output logic [104:0]              result_data,
  output logic                      result_expected,

  output logic                      busy
);

  localparam int COUNT       = WALK_CONTEXTS + 1;
  localparam int REFILL      = WALK_CONTEXTS;
  localparam int INDEX_WIDTH = $clog2(WALK_CONTEXTS);

  localparam int RESOURCE_HEADER = 0;
  localparam int RESOURCE_BANK   = 1;
  localparam int RESOURCE_POP    = 5;
  localparam int RESOURCE_COMMIT = 6;
  localparam int RESOURCE_RESULT = 7;
  localparam int RESOURCES       = 8;

  // Context outputs
  logic [WALK_CONTEXTS-1:0]          live;
  logic [WALK_CONTEXTS-1:0]          touch;
  logic [WALK_CONTEXTS-1:0]          release_context;
  logic [WALK_CONTEXTS-1:0]          header_request;
  logic [WALK_CONTEXTS-1:0]          read_request;
  logic [WALK_CONTEXTS-1:0][9:0]     read_address;
  logic [WALK_CONTEXTS-1:0]          pop_request;
  logic [WALK_CONTEXTS-1:0]          commit_request;
  logic [WALK_CONTEXTS-1:0]          result_request;
  logic [WALK_CONTEXTS-1:0]          result_pending;
  logic [WALK_CONTEXTS-1:0][121:0]   update;
  logic [WALK_CONTEXTS-1:0][62:0]    header;
  logic [WALK_CONTEXTS-1:0][99:0]    current_row;
  logic [WALK_CONTEXTS-1:0][9:0]     current_address;
  logic [WALK_CONTEXTS-1:0]          current_valid;
  logic [WALK_CONTEXTS-1:0][89:0]    previous_row;
  logic [WALK_CONTEXTS-1:0][9:0]     previous_address;
  logic [WALK_CONTEXTS-1:0]          previous_valid;
  logic [WALK_CONTEXTS-1:0][9:0]     node;
  logic [WALK_CONTEXTS-1:0][1:0]     fail_class;
  logic [WALK_CONTEXTS-1:0][3:0][1:0] commit_writes;

  // Context inputs
  logic [WALK_CONTEXTS-1:0]          allocate;
  logic                              allocate_issued;
  logic [WALK_CONTEXTS-1:0]          blocked;
  logic [WALK_CONTEXTS-1:0]          header_grant;
  logic [WALK_CONTEXTS-1:0]          read_grant;
  logic [WALK_CONTEXTS-1:0]          pop_grant;
  logic [WALK_CONTEXTS-1:0]          result_grant;

  // Arbitration
  logic [COUNT-1:0]                  age_touch;
  logic [RESOURCES-1:0][COUNT-1:0]   age_request;
  logic [RESOURCES-1:0][COUNT-1:0]   age_grant;

  // Classify the queue head
  logic [1:0]  head_opcode;
  logic [6:0]  head_series;
  logic        any_free;
  logic        allocate_now;

  logic [WALK_CONTEXTS-1:0] free_choice;

  assign head_opcode = head_update[1:0];
  assign head_series = head_update[9:3];
  assign any_free    = |free_choice;

  assign allocate_now   = head_valid && !head_drop && any_free;
  assign head_pop       = head_valid && (head_drop || any_free);
  assign event_reserved = head_valid && head_drop && head_opcode == 2'd3;
  assign event_zero     = head_valid && head_drop && head_opcode != 2'd3;
  assign event_stall    = head_valid && !head_drop && !any_free;

  // Choose the next free context a cycle ahead: the lowest free one, or the lowest other than the one taken
  // now. A context freed in this cycle is chosen from the next cycle on.
  logic [WALK_CONTEXTS-1:0] free_vector;
  logic [WALK_CONTEXTS-1:0] free_others;
  logic [WALK_CONTEXTS-1:0] lowest_free;
  logic [WALK_CONTEXTS-1:0] second_free;

  assign free_vector = ~live;
  assign free_others = free_vector & ~free_choice;
  assign lowest_free = free_vector & (~free_vector + 1'b1);
  assign second_free = free_others & (~free_others + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_choice <= WALK_CONTEXTS'(1);
    end else if (allocate_now) begin
      free_choice <= second_free;
    end else begin
      free_choice <= lowest_free;
    end
  end

  assign allocate = allocate_now ? free_choice : '0;

  // Check that an update only goes to a free context
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(|(allocate & live)))
        else $error("context_table: allocation to a live context");
    end
  end

  // Find the youngest live context of the same series
  logic [WALK_CONTEXTS-1:0] series_tail;
  logic [WALK_CONTEXTS-1:0] series_match;
  logic                     series_blocked;
  logic [INDEX_WIDTH-1:0]   series_index;

  always_comb begin
    series_index = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      series_match[i] = live[i] && series_tail[i] && update[i][9:3] == head_series;
      if (series_match[i]) begin
        series_index = series_index | INDEX_WIDTH'(i);
      end
    end
  end

  assign series_blocked = |series_match;

  // Predecessor lookups read these, padded to a power of two for the index
  localparam int PADDED = 1 << INDEX_WIDTH;

  logic [PADDED-1:0] live_padded;
  logic [PADDED-1:0] release_padded;

  assign live_padded    = PADDED'(live);
  assign release_padded = PADDED'(release_context);

  // Series order: each context waits for its predecessor to leave. A predecessor that leaves in the allocation
  // cycle is found free in the next one and dropped then, before its slot can be allocated again.
  logic [WALK_CONTEXTS-1:0][INDEX_WIDTH-1:0] predecessor;
  logic [WALK_CONTEXTS-1:0]                  predecessor_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      series_tail       <= '0;
      predecessor_valid <= '0;
    end else begin
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        if (allocate[i]) begin
          series_tail[i]       <= 1'b1;
          predecessor_valid[i] <= series_blocked;
        end else begin
          if (release_context[i] || (allocate_now && series_match[i])) begin
            series_tail[i] <= 1'b0;
          end
          if (release_padded[predecessor[i]] || !live_padded[predecessor[i]]) begin
            predecessor_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (allocate[i]) begin
        predecessor[i] <= series_index;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (live[i]) begin
        blocked[i] = predecessor_valid[i] && live_padded[predecessor[i]] && !release_padded[predecessor[i]];
      end else begin
        blocked[i] = series_blocked;
      end
    end
  end

  // Requests to the age order; the refill read ages like a context
  assign age_touch = {!refill_request, touch};

  always_comb begin
    age_request = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      age_request[RESOURCE_HEADER][i] = header_request[i] && !header_busy;
      for (int b = 0; b < 4; b++) begin
        age_request[RESOURCE_BANK + b][i] = read_request[i] && read_address[i][1:0] == 2'(b) && bank_ready[b];
      end
      age_request[RESOURCE_POP][i]    = pop_request[i] && (pop_available || pop_exhausted);
      age_request[RESOURCE_COMMIT][i] = commit_request[i] && commit_accept;
      age_request[RESOURCE_RESULT][i] = result_request[i] && result_accept;
    end
    for (int b = 0; b < 4; b++) begin
      age_request[RESOURCE_BANK + b][REFILL] = refill_request && refill_address[1:0] == 2'(b) && bank_ready[b];
    end
  end

  age_order #(
    .COUNT     (COUNT),
    .RESOURCES (RESOURCES)
  ) u_age (
    .clk     (clk),
    .reset   (reset),
    .touch   (age_touch),
    .request (age_request),
    .grant   (age_grant)
  );

  // Header reads: a waiting context first, else the new context in its allocation cycle
  logic header_granted;

  assign header_grant    = age_grant[RESOURCE_HEADER][WALK_CONTEXTS-1:0];
  assign header_granted  = |header_grant;
  assign allocate_issued = !header_busy && !(|header_request) && !series_blocked;
  assign header_read     = header_granted || (allocate_now && allocate_issued);

  always_comb begin
    header_read_owner = allocate_now && allocate_issued ? free_choice : header_grant;
    header_read_row   = {head_series, head_update[2]};
    header_read_price = head_update[41:10];
    header_read_side   = head_update[2];
    header_read_opcode = head_opcode;
    if (header_granted) begin
      header_read_row    = '0;
      header_read_price  = '0;
      header_read_side   = 1'b0;
      header_read_opcode = '0;
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        if (header_grant[i]) begin
          header_read_row   = header_read_row | {update[i][9:3], update[i][2]};
          header_read_price = header_read_price | update[i][41:10];
          header_read_side   = header_read_side | update[i][2];
          header_read_opcode = header_read_opcode | update[i][1:0];
        end
      end
    end
  end

  // Bank reads
  always_comb begin
    read_grant   = '0;
    refill_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_read[b]     = |age_request[RESOURCE_BANK + b];
      bank_read_row[b] = age_grant[RESOURCE_BANK + b][REFILL] ? refill_address[9:2] : 8'd0;
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        if (age_grant[RESOURCE_BANK + b][i]) begin
          bank_read_row[b] = bank_read_row[b] | read_address[i][9:2];
        end
      end
      read_grant   = read_grant | age_grant[RESOURCE_BANK + b][WALK_CONTEXTS-1:0];
      refill_grant = refill_grant | age_grant[RESOURCE_BANK + b][REFILL];
    end
  end

  // Free nodes, one a cycle
  assign pop_grant = age_grant[RESOURCE_POP][WALK_CONTEXTS-1:0];
  assign pop_take  = |age_request[RESOURCE_POP] && pop_available;

  // Commit and result grants
  assign commit_grant = age_grant[RESOURCE_COMMIT][WALK_CONTEXTS-1:0];
  assign result_grant = age_grant[RESOURCE_RESULT][WALK_CONTEXTS-1:0];
  assign result_take  = |age_request[RESOURCE_RESULT];

  // Contexts
  for (genvar i = 0; i < WALK_CONTEXTS; i++) begin : g_context
    walk_context u_context (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (test_enable),
      .chosen           (free_choice[i]),
      .allocate         (allocate[i]),
      .allocate_update  (head_update),
      .allocate_issued  (allocate_issued),
      .blocked          (blocked[i]),
      .header_grant     (header_grant[i]),
      .header_capture   (header_capture && header_capture_owner[i]),
      .header_row       (header_row),
      .header_verdict   (header_verdict),
      .read_grant       (read_grant[i]),
      .bank_data        (bank_data),
      .pop_grant        (pop_grant[i]),
      .pop_exhausted    (pop_exhausted),
      .pop_node         (pop_node),
      .commit_grant     (commit_grant[i]),
      .commit_done      (commit_done[i]),
      .result_grant     (result_grant[i]),
      .live             (live[i]),
      .touch            (touch[i]),
      .release_context  (release_context[i]),
      .header_request   (header_request[i]),
      .read_request     (read_request[i]),
      .read_address     (read_address[i]),
      .pop_request      (pop_request[i]),
      .commit_request   (commit_request[i]),
      .result_request   (result_request[i]),
      .result_pending   (result_pending[i]),
      .update           (update[i]),
      .header           (header[i]),
      .current_row      (current_row[i]),
      .current_address  (current_address[i]),
      .current_valid    (current_valid[i]),
      .previous_row     (previous_row[i]),
      .previous_address (previous_address[i]),
      .previous_valid   (previous_valid[i]),
      .node             (node[i]),
      .fail_class       (fail_class[i]),
      .commit_writes    (commit_writes[i])
    );
  end

  // Show the committing context to the commit unit
  always_comb begin
    commit_update           = '0;
    commit_header           = '0;
    commit_current_row      = '0;
    commit_current_address  = '0;
    commit_previous_row     = '0;
    commit_previous_address = '0;
    commit_node             = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (commit_select[i]) begin
        commit_update           = commit_update | update[i][89:2];
        commit_header           = commit_header | header[i];
        commit_current_row      = commit_current_row | current_row[i];
        commit_current_address  = commit_current_address | current_address[i];
        commit_previous_row     = commit_previous_row | previous_row[i];
        commit_previous_address = commit_previous_address | previous_address[i];
        commit_node             = commit_node | node[i];
      end
    end
  end

  // Kind of commit and node banks of the context granted now
  always_comb begin
    commit_grant_opcode         = '0;
    commit_grant_fail_class     = '0;
    commit_grant_current_valid  = 1'b0;
    commit_grant_previous_valid = 1'b0;
    commit_grant_banks          = '0;
    commit_grant_writes         = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (commit_grant[i]) begin
        commit_grant_opcode         = commit_grant_opcode | update[i][1:0];
        commit_grant_fail_class     = commit_grant_fail_class | fail_class[i];
        commit_grant_current_valid  = commit_grant_current_valid | current_valid[i];
        commit_grant_previous_valid = commit_grant_previous_valid | previous_valid[i];
        commit_grant_banks          = commit_grant_banks
                                    | {previous_address[i][1:0], current_address[i][1:0], node[i][1:0]};
        commit_grant_writes         = commit_grant_writes | commit_writes[i];
      end
    end
  end

  // Select the granted result; a delete reports the next node, or an empty side
  logic [121:0] result_update;
  logic [63:0]  result_node;
  logic         result_valid_node;
  logic         result_from_node;

  always_comb begin
    result_update     = '0;
    result_node       = '0;
    result_valid_node = 1'b0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (result_grant[i]) begin
        result_update     = result_update | update[i];
        result_node       = result_node | current_row[i][63:0];
        result_valid_node = result_valid_node | current_valid[i];
      end
    end
  end

  assign result_from_node = result_update[1:0] == 2'd2;

  always_comb begin
    result_data[6:0]    = result_update[9:3];
    result_data[7]      = result_update[2];
    result_data[104:73] = result_update[121:90];
    if (!result_from_node) begin
      result_data[8]     = 1'b0;
      result_data[72:9]  = result_update[73:10];
    end else if (result_valid_node) begin
      result_data[8]     = 1'b0;
      result_data[72:9]  = result_node;
    end else begin
      result_data[8]     = 1'b1;
      result_data[72:9]  = '0;
    end
  end

  assign result_expected = |result_pending;
  assign busy            = |live;

endmodule
