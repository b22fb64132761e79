// ============================================================================
// l1d_tex_stage.sv  Texture bus register stage
// ============================================================================

module l1d_tex_stage #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
