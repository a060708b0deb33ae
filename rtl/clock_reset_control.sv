// Clock and reset control

module clock_reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic activity,
  output logic gated_clk,
  output logic core_reset,
  output logic ring_reset,
  output logic reset_active
);

  // Synchronise both resets
  reset_synchroniser u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_synchroniser u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Hold the core reset one cycle past its release
  // The root gate stays open for that cycle, so every gated flop sees an edge while its reset is high.
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= core_reset;
  end

  assign reset_active = core_reset | reset_held;

  // Gate the level's clock
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (activity | reset_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
