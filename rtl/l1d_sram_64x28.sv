// ============================================================================
// l1d_sram_64x28.sv  Single-port SRAM wrapper, 64 words of 28 bits
// ============================================================================

module l1d_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // Chip enable held low in shift
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
