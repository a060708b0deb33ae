// SRAM pin monitor

module sram_pin_monitor (
  input logic clk,
  input logic chip_enable,
  input logic write_enable
);

  longint enabled = 0;
  longint writes = 0;
  longint power_up = 0;
  longint unknown = 0;

  // Count from the bench's cycle 8, once the reset synchronisers have cleared the random power-up state
  always @(posedge clk) begin
    if (obe_engine_tb.cycle < 8) begin
      power_up++;
    end else if ($isunknown({chip_enable, write_enable})) begin
      unknown++;
    end else begin
      if (chip_enable) enabled++;
      if (chip_enable && write_enable) writes++;
    end
  end

  final begin
    $display("SRAM pins %m enabled %0d writes %0d unknown %0d power_up %0d",
             enabled, writes, unknown, power_up);
  end

endmodule

// Attach a monitor to every SRAM macro
bind fakeram_256x128 sram_pin_monitor u_pin_monitor (
  .clk          (clk),
  .chip_enable  (ce_in),
  .write_enable (we_in)
);

bind fakeram_256x64 sram_pin_monitor u_pin_monitor (
  .clk          (clk),
  .chip_enable  (ce_in),
  .write_enable (we_in)
);
