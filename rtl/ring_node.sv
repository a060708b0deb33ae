// Register ring node

module ring_node #(
  parameter int          COUNTERS = 4,
  parameter logic [31:0] IDENTITY = 32'h0B20_0000,
  parameter bit          TOP      = 1'b0
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  clk_free,
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  test_enable,
  input  logic [2:0]            node_id,
  input  logic [1:0]            id_low,
  input  logic                  ring_in_valid,
  input  logic [47:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [47:0]           ring_out_data,
  input  logic [COUNTERS*32-1:0] counter_values,
  output logic                  counter_clear,
  output logic                  suppress_enable,
  output logic                  core_busy
);

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH  = 8'h01;
  localparam logic [7:0] ADDRESS_CLEAR    = 8'h02;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h03;
  localparam logic [7:0] ADDRESS_SUPPRESS = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  // Ring-side state
  logic [31:0] scratch;
  logic        suppress_ring;
  logic        snapshot_wanted;
  logic        snapshot_request;
  logic        snapshot_ready;
  logic        clear_wanted;
  logic        clear_request;

  // Core-side state
  logic [COUNTERS*32-1:0] snapshot_held;
  logic                   snapshot_ack;
  logic                   clear_ack;
  logic                   reset_report;

  // Synchroniser outputs
  logic       snapshot_request_core;
  logic       clear_request_core;
  logic       snapshot_ack_ring;
  logic       clear_ack_ring;
  logic       core_down;
  logic       core_down_echo;

  // Frame fields
  logic [31:0] frame_data;
  logic [7:0]  frame_address;
  logic [2:0]  frame_node;
  logic        frame_write;
  logic        frame_response;

  assign frame_data     = ring_in_data[31:0];
  assign frame_address  = ring_in_data[39:32];
  assign frame_node     = ring_in_data[42:40];
  assign frame_write    = ring_in_data[43];
  assign frame_response = ring_in_data[45];

  // Decode a request for this node
  // The ring reset stays out of the decode: every state register gives it priority, and the unreset frame register
  // selects by the frame alone, so that a reset meeting a ring edge drops the frame or lets it leave whole.
  logic hit;
  logic hit_write;

  assign hit       = ring_in_valid & ~frame_response & (frame_node == node_id);
  assign hit_write = hit & frame_write;

  // Decode the register
  logic address_identity;
  logic address_scratch;
  logic address_clear;
  logic address_snapshot;
  logic address_suppress;
  logic address_counter;
  logic [7:0] counter_offset;

  assign address_identity = frame_address == ADDRESS_IDENTITY;
  assign address_scratch  = frame_address == ADDRESS_SCRATCH;
  assign address_clear    = frame_address == ADDRESS_CLEAR;
  assign address_snapshot = frame_address == ADDRESS_SNAPSHOT;
  assign address_suppress = TOP && (frame_address == ADDRESS_SUPPRESS);
  assign counter_offset   = frame_address - ADDRESS_COUNTERS;
  assign address_counter  = (frame_address >= ADDRESS_COUNTERS) && (counter_offset < 8'(COUNTERS));

  // Accepted commands
  logic snapshot_write;
  logic clear_write;

  assign snapshot_write = hit_write & address_snapshot & ~core_down;
  assign clear_write    = hit_write & address_clear & ~core_down;

  // Select the read value
  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_offset == 8'(i)) begin
        counter_value = snapshot_held[32*i +: 32];
      end
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (address_identity) begin
      read_value = IDENTITY | {30'b0, id_low};
    end else if (address_scratch) begin
      read_value = scratch;
    end else if (address_clear || address_snapshot) begin
      read_value = '0;
    end else if (address_suppress) begin
      read_value = {31'b0, suppress_ring};
    end else if (address_counter) begin
      // The held snapshot is read only once its acknowledge has been synchronised
      if (snapshot_ready && !core_down) begin
        read_value = counter_value;
      end else begin
        read_error = 1'b1;
      end
    end else begin
      read_error = 1'b1;
    end
  end

  // Check the write
  logic write_error;

  assign write_error = ~(address_scratch | address_suppress | ((address_clear | address_snapshot) & ~core_down));

  // Build the response
  logic        response_error;
  logic [31:0] response_data;

  assign response_error = frame_write ? write_error : read_error;

  always_comb begin
    if (response_error) begin
      response_data = '0;
    end else if (frame_write) begin
      response_data = frame_data;
    end else begin
      response_data = read_value;
    end
  end

  // Register the outgoing frame
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hit) begin
      ring_out_data <= {ring_in_data[47:46], 1'b1, response_error, frame_write, node_id, frame_address, response_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Store the scratch register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= '0;
    end else if (hit_write && address_scratch) begin
      scratch <= frame_data;
    end
  end

  // Request snapshots
  // A request is raised only while the acknowledge is low, so a new write during a handshake is kept as wanted
  logic snapshot_launch;

  assign snapshot_launch = (snapshot_write | snapshot_wanted) & ~snapshot_request & ~snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_down) begin
      snapshot_wanted  <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_ready   <= 1'b0;
    end else begin
      snapshot_wanted <= (snapshot_write | snapshot_wanted) & ~snapshot_launch;
      if (snapshot_launch) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_ring) begin
        snapshot_request <= 1'b0;
      end
      if (snapshot_write) begin
        snapshot_ready <= 1'b0;
      end else if (snapshot_request && snapshot_ack_ring) begin
        snapshot_ready <= ~snapshot_wanted;
      end
    end
  end

  // Request counter clears
  logic clear_launch;

  assign clear_launch = (clear_write | clear_wanted) & ~clear_request & ~clear_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_down) begin
      clear_wanted  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_wanted <= (clear_write | clear_wanted) & ~clear_launch;
      if (clear_launch) begin
        clear_request <= 1'b1;
      end else if (clear_ack_ring) begin
        clear_request <= 1'b0;
      end
    end
  end

  // Synchronise requests into the core
  synchroniser #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk_free),
    .d   ({clear_request, snapshot_request}),
    .q   ({clear_request_core, snapshot_request_core})
  );

  // Take the snapshot through a clock gate, which holds the counters' copy without a select a bit
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_request_core && !snapshot_ack),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  logic [COUNTERS*32-1:0] snapshot_inverted;

  always_ff @(posedge snapshot_clk) begin
    snapshot_inverted <= ~counter_values;
  end

  assign snapshot_held = ~snapshot_inverted;

  // Acknowledge snapshots and clears
  // A core reset drops the acknowledges, so a request still raised after the reset is served again
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_ack <= 1'b0;
      clear_ack    <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
      clear_ack    <= clear_request_core;
    end
  end

  // Clear for exactly one gated edge
  // The pulse is not registered because core_busy falls with it, and a registered pulse would wait for the next opening of the gate.
  assign counter_clear = clear_request_core & ~clear_ack;

  // Synchronise acknowledges into the ring
  synchroniser #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   ({clear_ack, snapshot_ack}),
    .q   ({clear_ack_ring, snapshot_ack_ring})
  );

  // Report a core reset to the ring
  // The report stays high until the ring has echoed it, so a core reset shorter than a ring cycle is still seen
  always_ff @(posedge clk_free) begin
    reset_report <= core_reset | (reset_report & ~core_down_echo);
  end

  synchroniser u_core_reset_status_sync (
    .clk (ring_clk),
    .d   (reset_report),
    .q   (core_down)
  );

  synchroniser u_core_reset_echo_sync (
    .clk (clk_free),
    .d   (core_down),
    .q   (core_down_echo)
  );

  // Configuration crossing
  logic config_busy;

  generate
    if (TOP) begin : g_config
      logic core_down_previous;
      logic ring_reset_previous;
      logic suppress_write;
      logic config_send;
      logic config_seen;
      logic suppress_core;
      logic suppress_sent;
      logic config_toggle;
      logic config_toggle_core;

      // Store the suppression enable
      assign suppress_write = hit_write & address_suppress;

      always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
          suppress_ring <= 1'b1;
        end else if (suppress_write) begin
          suppress_ring <= frame_data[0];
        end
      end

      // Send the configuration after a write and after either reset ends
      always_ff @(posedge ring_clk) begin
        core_down_previous  <= core_down;
        ring_reset_previous <= ring_reset;
      end

      assign config_send = suppress_write | (core_down_previous & ~core_down) | (ring_reset_previous & ~ring_reset);

      // A ring reset clears the toggle, which the core may see move, so the core takes the copy of the last send,
      // which no reset changes, and keeps its enable until the ring sends again after the release.
      always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
          config_toggle <= 1'b0;
        end else if (config_send) begin
          config_toggle <= ~config_toggle;
          suppress_sent <= suppress_write ? frame_data[0] : suppress_ring;
        end
      end

      synchroniser u_config_sync (
        .clk (clk_free),
        .d   (config_toggle),
        .q   (config_toggle_core)
      );

      // Take the configuration when its toggle moves
      always_ff @(posedge clk) begin
        if (core_reset) begin
          config_seen   <= 1'b0;
          suppress_core <= 1'b1;
        end else begin
          config_seen <= config_toggle_core;
          if (config_toggle_core != config_seen) begin
            suppress_core <= suppress_sent;
          end
        end
      end

      assign config_busy     = config_toggle_core ^ config_seen;
      assign suppress_enable = suppress_core;
    end else begin : g_no_config
      assign suppress_ring   = 1'b0;
      assign config_busy     = 1'b0;
      assign suppress_enable = 1'b1;
    end
  endgenerate

  // Open the core clock while a request waits for it
  assign core_busy = (snapshot_request_core ^ snapshot_ack) | (clear_request_core ^ clear_ack) | config_busy;

endmodule
