// ============================================================================
// l1d_miss_queue.sv  Load-miss entries, L2 reads and fill sequencer
// ============================================================================

module l1d_miss_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // P2 lookup and allocation
  input  logic [27:0]      lookup_half_line,
  input  logic [27:0]      head_half_line,
  output logic             held_hit,
  output logic             head_hit,
  output logic             full,
  input  logic             alloc,
  input  logic             alloc_primary,
  input  logic [1:0]       alloc_way,
  input  logic [7:0]       alloc_id,

  // Read ordering against the buffer
  output logic [5:0][26:0] entry_line,
  output logic [5:0]       entry_primary,
  output logic [5:0]       entry_requested,
  input  logic [5:0]       entry_blocked,

  // L2 read and fill
  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [27:0]      l2_req_addr,
  output logic [2:0]       l2_req_id,
  input  logic             l2_fill_valid,
  output logic             l2_fill_ready,
  input  logic [2:0]       l2_fill_id,
  input  logic [511:0]     l2_fill_data,

  // Fill sequencer
  output logic             fill_claim,
  input  logic             fill_go,
  output logic             fill_tag_read,
  output logic             fill_tag_write,
  output logic [2:0]       fill_queue_index,
  output logic             fill_wcb_read,
  output logic             fill_data_write,
  output logic [5:0]       fill_set,
  output logic [1:0]       fill_way,
  output logic             fill_half,
  output logic [3:0]       fill_wcb_entry,
  output logic             fill_wcb_row,
  output logic [1:0]       fill_sector_write,
  output logic [27:0]      fill_tag_word,
  output logic [511:0]     fill_data,
  input  logic [3:0][27:0] tag_word,
  input  logic [1:0]       wcb_fill_rows,
  input  logic [3:0]       wcb_fill_entry,
  input  logic [63:0]      wcb_fill_mask,
  input  logic [255:0]     wcb_rdata,
  output logic             answer_valid,
  output logic [7:0]       answer_id,
  output logic             pending_clear,

  output logic [2:0]       occupancy
);

  localparam int DEPTH = 6;

  localparam logic [2:0] FILL_IDLE   = 3'd0;
  localparam logic [2:0] FILL_TAG    = 3'd1;
  localparam logic [2:0] FILL_ROW0   = 3'd2;
  localparam logic [2:0] FILL_ROW1   = 3'd3;
  localparam logic [2:0] FILL_MERGE  = 3'd4;
  localparam logic [2:0] FILL_WRITE  = 3'd5;
  localparam logic [2:0] FILL_ANSWER = 3'd6;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       primary;
  logic [DEPTH-1:0]       requested;
  logic [DEPTH-1:0]       settled;
  logic [DEPTH-1:0][27:0] half_line;
  logic [DEPTH-1:0][1:0]  way;
  logic [DEPTH-1:0][7:0]  id;
  logic [DEPTH-1:0][2:0]  link;

  logic [DEPTH-1:0] lookup_vector;
  logic [2:0]       lookup_index;
  logic [2:0]       free_index;
  logic [DEPTH-1:0] request_vector;
  logic [2:0]       request_index;
  logic             request_load;
  logic [DEPTH-1:0] answer_vector;
  logic [2:0]       answer_index;
  logic             answer_last;
  logic [DEPTH-1:0] free_vector;

  for (genvar i = 0; i < DEPTH; i++) begin : g_lookup
    assign lookup_vector[i]   = valid[i] & primary[i] & (half_line[i] == lookup_half_line);
    assign request_vector[i]  = valid[i] & primary[i] & settled[i] & ~requested[i] & ~entry_blocked[i];
    assign entry_line[i]      = half_line[i][27:1];
    assign entry_primary[i]   = valid[i] & primary[i];
    assign entry_requested[i] = requested[i];
  end

  assign full = &valid;

  // Hits among the primary entries that stay after this edge, for the
  // half-line in P2 and for the request in P1
  logic [DEPTH-1:0] head_vector;

  for (genvar i = 0; i < DEPTH; i++) begin : g_head
    assign head_vector[i] = valid[i] & primary[i] & (half_line[i] == head_half_line);
  end

  assign held_hit = |(lookup_vector & ~free_vector);
  assign head_hit = |(head_vector & ~free_vector);

  always_comb begin
    lookup_index  = 3'd0;
    free_index    = 3'd0;
    request_index = 3'd0;
    answer_index  = 3'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (lookup_vector[i])
        lookup_index = 3'(i);
      if (!valid[i])
        free_index = 3'(i);
      if (request_vector[i])
        request_index = 3'(i);
      if (answer_vector[i])
        answer_index = 3'(i);
    end
  end

  // Entry fields
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    logic        allocated;
    logic [27:0] entry_half_line;
    logic [1:0]  entry_way;
    logic [7:0]  entry_id;
    logic [2:0]  entry_link;

    assign allocated = alloc & (free_index == 3'(i));

    l1d_clock_gate u_cg (
      .clk     (clk),
      .enable  (allocated),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // A primary entry answers to its own index, a secondary to the primary
    // that fetches its half.
    always_ff @(posedge gclk) begin
      entry_half_line <= lookup_half_line;
      entry_way       <= alloc_way;
      entry_id        <= alloc_id;
      entry_link      <= alloc_primary ? 3'(i) : lookup_index;
    end

    assign half_line[i] = entry_half_line;
    assign way[i]       = entry_way;
    assign id[i]        = entry_id;
    assign link[i]      = entry_link;
  end

  // Entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      primary   <= '0;
      requested <= '0;
      settled   <= '0;
    end else begin
      settled <= valid;
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc && free_index == 3'(i)) begin
          valid[i]     <= 1'b1;
          primary[i]   <= alloc_primary;
          requested[i] <= 1'b0;
          settled[i]   <= 1'b0;
        end else begin
          if (free_vector[i])
            valid[i] <= 1'b0;
          if (request_load && request_vector[i] && request_index == 3'(i))
            requested[i] <= 1'b1;
        end
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= 3'd0;
    else
      occupancy <= 3'($countones(valid));
  end

  // ==========================================================================
  // L2 read request
  // ==========================================================================

  logic gclk_request;
  logic request_valid;
  logic request_valid_copy;
  logic request_load_copy;

  // Both valid flops are gated by the port copy of the synchronized reset,
  // which falls as soon as rst_n does, so the port is low at every edge
  // inside the reset.
  assign l2_req_valid = request_valid & port_rst_n;
  assign request_load = ~l2_req_valid | l2_req_ready;

  // l2_req_ready stays off the gate: the gate opens with any request
  // waiting, and l2_req_ready selects at the flops' inputs, which are
  // clocked a gate delay later than the gate. The registers load on the
  // same edges as with request_load at the gate. Their select comes from a
  // copy of l2_req_valid that follows the same rule from the same reset,
  // so that it can be placed with them and l2_req_ready meets the select
  // there instead of crossing to l2_req_valid among the entries and back.
  assign request_load_copy = ~(request_valid_copy & port_rst_n) | l2_req_ready;

  // The next request's fields are formed among the entries and named here.
  // keep makes them nets of their own through synthesis, so that
  // request_load_copy selects between them and the registers' own values at
  // the registers' inputs and is not folded into the entry select, whose
  // gates sit among the entries.
  (* keep *) logic [27:0] request_next_addr;
  (* keep *) logic [2:0]  request_next_id;

  assign request_next_addr = half_line[request_index];
  assign request_next_id   = request_index;

  l1d_clock_gate u_cg_request (
    .clk     (clk),
    .enable  (|request_vector),
    .scan_en (scan_en),
    .gclk    (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    if (request_load_copy) begin
      l2_req_addr <= request_next_addr;
      l2_req_id   <= request_next_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (request_load)
      request_valid <= |request_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid_copy <= 1'b0;
    else if (request_load_copy)
      request_valid_copy <= |request_vector;
  end

  // ==========================================================================
  // Fill register
  // ==========================================================================

  logic [2:0]   fill_state;
  logic         fill_valid;
  logic [2:0]   fill_index;
  logic         fill_accept;
  logic         fill_done;
  logic         fill_start;
  logic         fill_row0_read;
  logic         fill_row1_read;
  logic [3:0]   fill_entry;
  logic [1:0]   fill_row_buffered;
  logic [63:0]  fill_half_mask;
  logic [27:0]  fill_word;
  logic         gclk_fill_data;
  logic         gclk_fill_info;
  logic [255:0] merge_old;
  logic [31:0]  merge_mask;
  logic [255:0] merged;
  logic         fill_ready;

  assign l2_fill_ready = fill_ready & port_rst_n;
  assign fill_accept = l2_fill_valid & l2_fill_ready;
  assign fill_claim  = fill_valid;
  assign fill_start  = fill_valid & (fill_state == FILL_IDLE) & fill_go;
  assign fill_done   = (fill_state == FILL_ANSWER) & answer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_valid <= fill_accept | (fill_valid & ~fill_done);
      fill_ready <= core_ready & ~(fill_accept | (fill_valid & ~fill_done));
    end
  end

  // Merge of buffered bytes, one sector per cycle
  assign merge_old  = (fill_state == FILL_MERGE) ? fill_data[511:256] : fill_data[255:0];
  assign merge_mask = (fill_state == FILL_MERGE) ? fill_half_mask[63:32] : fill_half_mask[31:0];

  for (genvar b = 0; b < 32; b++) begin : g_merge
    assign merged[8*b +: 8] = merge_mask[b] ? wcb_rdata[8*b +: 8] : merge_old[8*b +: 8];
  end

  // The register takes the fill bus in every cycle with l2_fill_ready high,
  // so l2_fill_valid stays off the gate. The register is idle then, and
  // fill_valid alone marks a fill taken.
  l1d_clock_gate u_cg_fill_data (
    .clk     (clk),
    .enable  (l2_fill_ready | ((fill_state == FILL_ROW1) & fill_row0_read) | ((fill_state == FILL_MERGE) & fill_row1_read)),
    .scan_en (scan_en),
    .gclk    (gclk_fill_data)
  );

  always_ff @(posedge gclk_fill_data) begin
    if (fill_state == FILL_IDLE) begin
      fill_index <= l2_fill_id;
      fill_data  <= l2_fill_data;
    end else if (fill_state == FILL_MERGE) begin
      fill_data <= {merged, fill_data[255:0]};
    end else begin
      fill_data <= {fill_data[511:256], merged};
    end
  end

  // ==========================================================================
  // Fill sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_state <= FILL_IDLE;
    else begin
      case (fill_state)
        FILL_IDLE:   if (fill_start) fill_state <= FILL_TAG;
        FILL_TAG:    fill_state <= FILL_ROW0;
        FILL_ROW0:   fill_state <= FILL_ROW1;
        FILL_ROW1:   fill_state <= FILL_MERGE;
        FILL_MERGE:  fill_state <= FILL_WRITE;
        FILL_WRITE:  fill_state <= FILL_ANSWER;
        FILL_ANSWER: if (answer_last) fill_state <= FILL_IDLE;
        default:     fill_state <= FILL_IDLE;
      endcase
    end
  end

  logic [6:0] fill_set_half;

  assign fill_set_half = half_line[fill_index][6:0];

  l1d_clock_gate u_cg_fill_info (
    .clk     (clk),
    .enable  (fill_start | (fill_state == FILL_TAG) | (fill_state == FILL_ROW0) | (fill_state == FILL_ROW1)),
    .scan_en (scan_en),
    .gclk    (gclk_fill_info)
  );

  always_ff @(posedge gclk_fill_info) begin
    case (fill_state)
      FILL_IDLE: begin
        fill_set  <= fill_set_half[6:1];
        fill_half <= fill_set_half[0];
        fill_way  <= way[fill_index];
      end
      // The row reads are decided here, so that the buffer port select
      // and the buffer entry gates start from flops.
      FILL_TAG: begin
        fill_row_buffered <= wcb_fill_rows;
        fill_entry        <= wcb_fill_entry;
        fill_half_mask    <= wcb_fill_mask;
      end
      FILL_ROW0: begin
        fill_word      <= tag_word[fill_way];
        fill_row0_read <= fill_wcb_read;
      end
      default: begin
        fill_row1_read <= fill_wcb_read;
      end
    endcase
  end

  assign fill_wcb_entry   = fill_entry;
  assign fill_tag_read    = (fill_state == FILL_TAG);
  assign fill_queue_index = fill_index;
  assign fill_wcb_row     = (fill_state == FILL_ROW1);
  assign fill_data_write  = (fill_state == FILL_WRITE);
  assign fill_tag_write   = (fill_state == FILL_WRITE);

  always_comb begin
    fill_wcb_read = 1'b0;
    if (fill_state == FILL_ROW0)
      fill_wcb_read = fill_row_buffered[0];
    else if (fill_state == FILL_ROW1)
      fill_wcb_read = fill_row_buffered[1];
  end

  // Sectors that are already valid keep their data
  assign fill_sector_write = fill_half ? ~fill_word[24:23] : ~fill_word[22:21];
  assign fill_tag_word     = fill_word | (fill_half ? 28'h1800000 : 28'h0600000);

  // The fill-pending flag stays while the other half of the line is fetched.
  // The entries do not change during a fill before ANSWER, so the search is
  // registered and the flag clear at WRITE starts from a flop.
  logic [DEPTH-1:0] other_fetch;
  logic             other_fetch_any;

  for (genvar i = 0; i < DEPTH; i++) begin : g_other
    assign other_fetch[i] = valid[i] & primary[i] & (fill_index != 3'(i))
                          & (half_line[i][6:1] == fill_set) & (way[i] == fill_way);
  end

  always_ff @(posedge clk) begin
    other_fetch_any <= |other_fetch;
  end

  assign pending_clear = (fill_state == FILL_WRITE) & ~other_fetch_any;

  // ==========================================================================
  // Answers to waiting loads
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_answer
    assign answer_vector[i] = valid[i] & (link[i] == fill_index);
  end

  assign answer_last  = ((answer_vector & ~(DEPTH'(1) << answer_index)) == '0);
  assign answer_valid = (fill_state == FILL_ANSWER) & (|answer_vector);
  assign answer_id    = id[answer_index];

  assign free_vector = (fill_state == FILL_ANSWER) ? (DEPTH'(1) << answer_index) & answer_vector : '0;

endmodule
