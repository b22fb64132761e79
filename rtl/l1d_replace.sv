// ============================================================================
// l1d_replace.sv  Pseudo-LRU, dirty and fill-pending flags per line
// ============================================================================

module l1d_replace (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [5:0] set,
  input  logic [3:0] line_valid,
  output logic [3:0] dirty,
  output logic [3:0] victim,
  output logic       all_pending,

  input  logic [1:0] update_way,
  input  logic       touch,
  input  logic       dirty_set,
  input  logic       dirty_clear,
  input  logic       pending_set,
  input  logic       update_open,
  input  logic       pending_clear,
  input  logic [5:0] pending_clear_set,
  input  logic [1:0] pending_clear_way
);

  logic [63:0][2:0] plru_all;
  logic [63:0][3:0] dirty_all;
  logic [63:0][3:0] pending_all;
  logic [3:0]       update_onehot;
  logic [3:0]       clear_onehot;
  logic             any_update;

  assign update_onehot = 4'b0001 << update_way;
  assign clear_onehot  = 4'b0001 << pending_clear_way;
  assign any_update    = touch | dirty_set | dirty_clear | pending_set;

  // ==========================================================================
  // Per-set state
  // ==========================================================================

  for (genvar s = 0; s < 64; s++) begin : g_set
    logic [2:0] plru;
    logic [3:0] dirty_bits;
    logic [3:0] pending_bits;
    logic       selected;
    logic       cleared;
    logic       opened;
    logic       gclk;

    assign selected = any_update & (set == 6'(s));
    assign cleared  = pending_clear & (pending_clear_set == 6'(s));
    assign opened   = update_open & (set == 6'(s));

    // The gate opens on every possible update of the set, and the update
    // terms select on the data side, because they come from the tag compare.
    l1d_clock_gate u_cg (
      .clk     (clk),
      .enable  (opened | cleared | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        plru         <= 3'd0;
        dirty_bits   <= 4'd0;
        pending_bits <= 4'd0;
      end else begin
        // The root bit points at the half to replace next, the leaf bits at
        // the way within each half.
        if (selected & touch) begin
          plru[0] <= ~update_way[1];
          if (update_way[1])
            plru[2] <= ~update_way[0];
          else
            plru[1] <= ~update_way[0];
        end

        if (selected & dirty_set)
          dirty_bits <= dirty_bits | update_onehot;
        else if (selected & dirty_clear)
          dirty_bits <= dirty_bits & ~update_onehot;

        if (selected & pending_set)
          pending_bits <= pending_bits | update_onehot;
        else if (cleared)
          pending_bits <= pending_bits & ~clear_onehot;
      end
    end

    assign plru_all[s]    = plru;
    assign dirty_all[s]   = dirty_bits;
    assign pending_all[s] = pending_bits;
  end

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  logic [2:0] plru_set;
  logic [3:0] pending;
  logic [3:0] available;
  logic [3:0] invalid_available;
  logic       left_available;
  logic       right_available;
  logic       go_right;
  logic       pick_way1;
  logic       pick_way3;

  assign plru_set = plru_all[set];
  assign dirty    = dirty_all[set];
  assign pending  = pending_all[set];

  assign available         = ~pending;
  assign invalid_available = available & ~line_valid;
  assign all_pending       = &pending;

  // Ways with a fill outstanding are masked out of the tree walk
  assign left_available  = available[0] | available[1];
  assign right_available = available[2] | available[3];
  assign go_right        = (plru_set[0] & right_available) | ~left_available;
  assign pick_way1       = (plru_set[1] & available[1]) | ~available[0];
  assign pick_way3       = (plru_set[2] & available[3]) | ~available[2];

  always_comb begin
    if (invalid_available[0])
      victim = 4'b0001;
    else if (invalid_available[1])
      victim = 4'b0010;
    else if (invalid_available[2])
      victim = 4'b0100;
    else if (invalid_available[3])
      victim = 4'b1000;
    else if (go_right)
      victim = pick_way3 ? 4'b1000 : 4'b0100;
    else
      victim = pick_way1 ? 4'b0010 : 4'b0001;
  end

endmodule
