// SRAM enable monitor

// Count, at every clock edge of one SRAM wrapper, the cycles in which the macro's chip enable is asserted and the
// cycles in which the logic asks for a read or a write. The counts are printed when the run finishes.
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
  longint unknown_before_reset = 0;
  longint unknown = 0;
  bit known = 1'b0;

  // Pins are unknown until the reset reaches the wrapper; only unknown edges after that count against it
  always @(posedge clk) begin
    if ($isunknown({read, write, chip_enable, write_enable})) begin
      if (known) unknown++;
      else unknown_before_reset++;
    end else begin
      known = 1'b1;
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
    $display("unknown %0d unknown_before_reset %0d", unknown, unknown_before_reset);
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
