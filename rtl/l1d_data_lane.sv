// ============================================================================
// l1d_data_lane.sv  One byte lane of both halves, merge and field
// ============================================================================

module l1d_data_lane (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [7:0]       addr,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0]       write_source,
  input  logic [63:0]      store_data,
  input  logic [63:0]      merge_data,
  input  logic [7:0]       merge_be,
  input  logic             merge_half,
  input  logic [63:0]      fill_data,
  output logic [1:0][63:0] read_data,

  input  logic             field_load,
  input  logic             field_from_fill,
  input  logic             field_half,
  output logic [63:0]      field_data
);

  localparam logic [1:0] SOURCE_STORE = 2'd0;
  localparam logic [1:0] SOURCE_MERGE = 2'd1;

  logic [63:0] merge_old;
  logic [63:0] merged;
  logic [63:0] write_data;
  logic        gclk_field;

  // ==========================================================================
  // Write data
  // ==========================================================================

  assign merge_old = merge_half ? read_data[1] : read_data[0];

  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign merged[8*b +: 8] = merge_be[b] ? merge_data[8*b +: 8] : merge_old[8*b +: 8];
  end

  always_comb begin
    case (write_source)
      SOURCE_STORE: write_data = store_data;
      SOURCE_MERGE: write_data = merged;
      default:      write_data = fill_data;
    endcase
  end

  // ==========================================================================
  // Data macros
  // ==========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_half
    l1d_sram_256x64 u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce[h]),
      .we      (we[h]),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (read_data[h])
    );
  end

  // ==========================================================================
  // Field response register
  // ==========================================================================

  l1d_clock_gate u_cg_field (
    .clk     (clk),
    .enable  (field_load),
    .scan_en (scan_en),
    .gclk    (gclk_field)
  );

  always_ff @(posedge gclk_field) begin
    if (field_from_fill)
      field_data <= fill_data;
    else
      field_data <= field_half ? read_data[1] : read_data[0];
  end

endmodule
