// ============================================================================
// xprop_tag_write_lost.sv  Tag macro model that drops every write
// ============================================================================

// Tag initialization never lands, so every lookup compares unknown tags and
// the unknown state must reach the control outputs.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= ~rd_out;
  end

endmodule
