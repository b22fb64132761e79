// ============================================================================
// l1d_tag_array.sv  Four tag macros and tag initialization
// ============================================================================

module l1d_tag_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read,
  input  logic             write,
  input  logic [5:0]       set,
  input  logic [3:0]       write_way,
  input  logic [27:0]      write_word,
  output logic [3:0][27:0] word,
  output logic             init_done
);

  logic       init_active;
  logic [5:0] init_set;
  logic       gclk_init;

  // ==========================================================================
  // Initialization after reset
  // ==========================================================================

  l1d_clock_gate u_cg_init (
    .clk     (clk),
    .enable  (init_active | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_init)
  );

  always_ff @(posedge gclk_init) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= 6'd0;
    end else begin
      init_set <= init_set + 6'd1;
      if (&init_set)
        init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_done <= 1'b0;
    else
      init_done <= ~init_active;
  end

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  for (genvar w = 0; w < 4; w++) begin : g_way
    l1d_sram_64x28 u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (init_active | read | (write & write_way[w])),
      .we      (init_active | (write & write_way[w])),
      .addr    (init_active ? init_set : set),
      .wdata   (init_active ? 28'd0 : write_word),
      .rdata   (word[w])
    );
  end

endmodule
