// Check-bit SRAM, 256 by 64

module acton_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic macro_enable;

  // Block the macro while scan shifts
  assign macro_enable = ce & ~scan_en;

  // Gate the macro clock with its chip enable
  // The test enable stays low, because no macro is on a chain, so the gate
  // is shut while scan shifts.
  acton_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

endmodule
