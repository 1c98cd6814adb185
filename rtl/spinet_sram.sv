// One 2048x39 SRAM macro behind its own clock gate.
module spinet_sram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic macro_clk;
  logic macro_ce;

  // The gate opens only for the edge that ends an access cycle.
  spinet_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Scan shift toggles the gated clock, so the macro must stay disabled.
  assign macro_ce = ce & ~scan_en;

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
