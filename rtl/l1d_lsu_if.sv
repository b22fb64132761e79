// ============================================================================
// l1d_lsu_if.sv  Request buffer and response output register
// ============================================================================

module l1d_lsu_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic [33:0]  lsu_req_addr,
  input  logic [511:0] lsu_req_wdata,
  input  logic [63:0]  lsu_req_be,
  input  logic [7:0]   lsu_req_id,

  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [27:0]  head_half_line,
  output logic [511:0] head_wdata,
  output logic [63:0]  head_be,
  output logic [7:0]   head_id,
  input  logic         head_pop,

  input  logic         field_valid,
  input  logic [7:0]   field_id,
  input  logic [511:0] field_data,

  output logic         lsu_rsp_valid,
  output logic [7:0]   lsu_rsp_id,
  output logic [511:0] lsu_rsp_data
);

  localparam int SLOT_BITS = 2 + 28 + 8 + 64 + 512;

  logic                 holding;
  logic                 full;
  logic                 full_next;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [SLOT_BITS-1:0] slot0;
  logic [SLOT_BITS-1:0] slot1;
  logic [SLOT_BITS-1:0] incoming;
  logic                 push;
  logic                 load_slot0;
  logic                 load_slot1;
  logic                 gclk_slot0;
  logic                 gclk_slot1;
  logic                 gclk_response;
  logic                 request_ready;
  logic                 response_valid;

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  // Each slot loads only on a push into it, so the enables stay off the P1
  // decision. The head is selected by the read pointer.
  assign incoming   = {lsu_req_op, lsu_req_addr[33:6], lsu_req_id, lsu_req_be, lsu_req_wdata};
  assign push       = lsu_req_valid & lsu_req_ready;
  assign load_slot0 = push & ~write_pointer;
  assign load_slot1 = push & write_pointer;

  l1d_clock_gate u_cg_slot0 (
    .clk     (clk),
    .enable  (load_slot0),
    .scan_en (scan_en),
    .gclk    (gclk_slot0)
  );

  l1d_clock_gate u_cg_slot1 (
    .clk     (clk),
    .enable  (load_slot1),
    .scan_en (scan_en),
    .gclk    (gclk_slot1)
  );

  always_ff @(posedge gclk_slot0) begin
    slot0 <= incoming;
  end

  always_ff @(posedge gclk_slot1) begin
    slot1 <= incoming;
  end

  assign head_valid = holding;
  assign {head_op, head_half_line, head_id, head_be, head_wdata} = read_pointer ? slot1 : slot0;

  // Occupancy and ready
  assign full_next = (full & ~head_pop) | (holding & ~head_pop & push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding       <= 1'b0;
      full          <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      holding       <= push | full | (holding & ~head_pop);
      full          <= full_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      request_ready <= core_ready & ~full_next;
    end
  end

  // The port copy of the synchronized reset falls as soon as rst_n does, so
  // ready is low at every edge inside the reset, the first one included.
  assign lsu_req_ready = request_ready & port_rst_n;

  // ==========================================================================
  // Response output register
  // ==========================================================================

  l1d_clock_gate u_cg_response (
    .clk     (clk),
    .enable  (field_valid),
    .scan_en (scan_en),
    .gclk    (gclk_response)
  );

  always_ff @(posedge gclk_response) begin
    lsu_rsp_id   <= field_id;
    lsu_rsp_data <= field_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= field_valid;
  end

  assign lsu_rsp_valid = response_valid & port_rst_n;

endmodule
