// ============================================================================
// l1d_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;

  // These two flops stay off the scan chains, because no ASAP7 scan flop
  // has an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

endmodule
