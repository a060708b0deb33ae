// SRAM enable monitor

module sram_enable_monitor (
  input logic clk,
  input logic read,
  input logic write,
  input logic chip_enable,
  input logic write_enable
);

  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint enabled_without_access = 0;
  longint access_without_enable = 0;
  longint power_up = 0;
  longint unknown = 0;

  // Count from the bench's cycle 8, once the reset synchronisers have cleared the random power-up state
  always @(posedge clk) begin
    if (obe_engine_tb.cycle < 8) begin
      power_up++;
    end else if ($isunknown({read, write, chip_enable, write_enable})) begin
      unknown++;
    end else begin
      if (chip_enable) enabled++;
      if (read) reads++;
      if (write) writes++;
      if (chip_enable && !read && !write) enabled_without_access++;
      if (!chip_enable && (read || write)) access_without_enable++;
    end
  end

  final begin
    $write("SRAM %m enabled %0d reads %0d writes %0d enabled_without_access %0d access_without_enable %0d ",
           enabled, reads, writes, enabled_without_access, access_without_enable);
    $display("unknown %0d power_up %0d", unknown, power_up);
  end

endmodule

// Attach a monitor to every SRAM wrapper
bind sram_256x128 sram_enable_monitor u_enable_monitor (
  .clk          (clk),
  .read         (read),
  .write        (write),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind sram_256x64 sram_enable_monitor u_enable_monitor (
  .clk          (clk),
  .read         (read),
  .write        (write),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);
