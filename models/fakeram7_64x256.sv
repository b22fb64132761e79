// ============================================================================
// fakeram7_64x256.sv  Behavioural model, 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Read before write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      // The output inverts while the macro is idle, so a design that reads
      // it later than the cycle after the access fails in simulation.
      rd_out <= ~rd_out;
    end
  end

endmodule
