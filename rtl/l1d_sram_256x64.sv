// ============================================================================
// l1d_sram_256x64.sv  Single-port SRAM wrapper, 256 words of 64 bits
// ============================================================================

module l1d_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable held low in shift
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
