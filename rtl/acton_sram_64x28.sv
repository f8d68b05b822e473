// Channel table SRAM, 64 by 28

module acton_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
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

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

endmodule
