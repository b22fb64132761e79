// ============================================================================
// l1d_dirty_lane.sv  Per-byte dirty masks of both halves
// ============================================================================

module l1d_dirty_lane (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [7:0]       addr,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0]       write_source,
  input  logic [63:0]      merge_be,
  input  logic             merge_half,
  output logic [1:0][63:0] read_data
);

  localparam logic [1:0] SOURCE_ONES  = 2'd0;
  localparam logic [1:0] SOURCE_MERGE = 2'd1;

  logic [63:0] write_data;

  always_comb begin
    case (write_source)
      SOURCE_ONES:  write_data = '1;
      SOURCE_MERGE: write_data = (merge_half ? read_data[1] : read_data[0]) | merge_be;
      default:      write_data = '0;
    endcase
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    l1d_sram_256x64 u_dirty (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce[h]),
      .we      (we[h]),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (read_data[h])
    );
  end

endmodule
