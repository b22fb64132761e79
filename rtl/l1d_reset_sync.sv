// ============================================================================
// l1d_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module l1d_reset_sync #(
  parameter int PORTS = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  output logic                                rst_n_sync,
  output logic [(PORTS > 0 ? PORTS : 1)-1:0]  rst_n_port
);

  logic meta;

  // These flops stay off the scan chains, because no ASAP7 scan flop has an
  // asynchronous clear. keep holds synthesis from merging rst_n_sync with
  // the port copies below.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

  // Port copies, one for each unit with a port handshake, which each gate
  // there. Each loads from rst_n_sync, so that the second stage alone
  // crosses from the asynchronous reset: a copy falls with rst_n and rises
  // one clk edge after rst_n_sync. Each is placed by its unit's ports,
  // because rst_n_sync reaches them only through the reset tree; keep holds
  // synthesis from merging the copies with rst_n_sync and with each other.
  if (PORTS > 0) begin : g_ports
    for (genvar i = 0; i < PORTS; i++) begin : g_port
      logic q;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          q <= 1'b0;
        else
          q <= rst_n_sync;
      end

      assign rst_n_port[i] = q;
    end
  end else begin : g_no_ports
    assign rst_n_port = 1'b1;
  end

endmodule
