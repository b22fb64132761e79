// ============================================================================
// l1d_wcb.sv  Write-combining buffer state, match and drain
// ============================================================================

module l1d_wcb #(
  parameter int ENTRIES = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        drain_level,

  // Line match, allocation, lock and release mark
  input  logic [26:0]       lookup_line,
  input  logic              lookup_claim,
  output logic              lookup_match,
  output logic              lookup_match_ahead,
  output logic              lookup_marked,
  output logic              marked_open,
  output logic [3:0]        lookup_index,
  output logic              free_available,
  output logic [3:0]        free_index,
  input  logic              alloc_next,
  input  logic              alloc,
  input  logic [3:0]        alloc_index,
  input  logic [26:0]       alloc_line,
  input  logic              lock_valid,
  input  logic [3:0]        lock_entry,
  input  logic              mark,
  input  logic [3:0]        mark_index,
  input  logic              entry_wait,

  // Fill match
  input  logic [2:0]        fill_queue_index,
  input  logic              fill_half,
  output logic [1:0]        fill_rows,
  output logic [3:0]        fill_entry,
  output logic [63:0]       fill_mask,

  // Buffer macro port
  input  logic              port_priority,
  input  logic              port_p3,
  input  logic              port_p3_preemptible,
  output logic              port_p3_grant,
  input  logic              port_read,
  input  logic              port_write,
  input  logic              port_row_write,
  input  logic [3:0]        port_entry,
  input  logic [1:0]        port_row,
  input  logic [255:0]      port_wdata,
  input  logic [31:0]       port_wmask,
  output logic [255:0]      port_rdata,

  // Read ordering against the miss queue
  input  logic [5:0][26:0]  mq_line,
  input  logic [5:0]        mq_primary,
  input  logic [5:0]        mq_requested,
  output logic [5:0]        mq_blocked,

  // L2 write
  output logic              l2_wr_valid,
  input  logic              l2_wr_ready,
  output logic [28:0]       l2_wr_addr,
  output logic [255:0]      l2_wr_data,
  output logic [31:0]       l2_wr_mask,

  output logic [3:0]        occupancy,
  output logic              event_drain_beat
);

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              draining;
  logic [ENTRIES-1:0]              marked;
  logic [ENTRIES-1:0][26:0]        line;
  logic [ENTRIES-1:0][127:0]       mask;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic                            wait_pending;

  logic [ENTRIES-1:0] line_equal;
  logic [ENTRIES-1:0] open_match;
  logic [ENTRIES-1:0] pinned;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;
  logic [3:0]         oldest_index;
  logic [ENTRIES-1:0] candidate;
  logic [3:0]         candidate_index;
  logic               candidate_ready;
  logic               drain_start;
  logic               external_fire;
  logic               beat_pop;
  logic               beat_waiting;
  logic               beat_last;
  logic [3:0]         beat_entry;

  // Line match. An allocation decided in the cycle before takes effect at
  // the end of this cycle, so its entry already matches and is not free.
  logic [ENTRIES-1:0] allocating;
  logic [ENTRIES-1:0] in_use;
  logic               pending_equal;

  assign pending_equal = (alloc_line == lookup_line);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign allocating[e] = alloc & (alloc_index == 4'(e));
    assign in_use[e]     = valid[e] | allocating[e];
    assign line_equal[e] = (valid[e] & (line[e] == lookup_line)) | (allocating[e] & pending_equal);
    assign open_match[e] = line_equal[e] & ~draining[e];
  end

  always_comb begin
    lookup_index   = 4'd0;
    free_index     = 4'd0;
    oldest_index   = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!in_use[e])
        free_index = 4'(e);
      if (oldest[e])
        oldest_index = 4'(e);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (open_match[e])
        lookup_index = lookup_index | 4'(e);
    end
  end

  // A release mark leaves the pipeline from a register and is set at the end
  // of the cycle in which it arrives. The operation at P2 in that cycle must
  // already see it, so an entry being marked counts as marked.
  logic [ENTRIES-1:0] marking;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_marking
    assign marking[e] = mark & (mark_index == 4'(e));
  end

  assign lookup_match   = |open_match;
  assign lookup_marked  = |(open_match & (marked | marking));

  // Match of the lookup line against the entries as they stand after this
  // edge. It equals lookup_match of the next cycle whenever the lookup line
  // holds and no allocation takes effect in that cycle, and it then comes
  // from a flop instead of a compare across the die.
  logic [ENTRIES-1:0] open_after;

  assign open_after = (valid & ~draining & ~({ENTRIES{drain_start}} & candidate)) | allocating;

  always_ff @(posedge clk) begin
    lookup_match_ahead <= |(line_equal & open_after);
  end

  // Per-entry registers
  logic [ENTRIES-1:0] freed_vector;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         allocated;
    logic         written;
    logic         freed;
    logic         gclk;
    logic [26:0]  entry_line;
    logic [127:0] entry_mask;

    assign allocated = allocating[e];
    assign written   = external_fire & port_row_write & (port_entry == 4'(e));
    assign freed     = beat_pop & beat_last & (beat_entry == 4'(e));

    assign freed_vector[e] = freed;

    l1d_clock_gate u_cg (
      .clk     (clk),
      .enable  (allocated | written),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // The store that allocated the entry may write its first row in the
    // same cycle.
    always_ff @(posedge gclk) begin
      if (allocated) begin
        entry_line <= alloc_line;
        entry_mask <= written ? (128'(port_wmask) << (32 * port_row)) : '0;
      end else begin
        entry_mask <= entry_mask | (128'(port_wmask) << (32 * port_row));
      end
    end

    assign line[e] = entry_line;
    assign mask[e] = entry_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e]    <= 1'b0;
        draining[e] <= 1'b0;
        marked[e]   <= 1'b0;
      end else begin
        if (allocated)
          valid[e] <= 1'b1;
        else if (freed)
          valid[e] <= 1'b0;

        if (drain_start && candidate[e])
          draining[e] <= 1'b1;
        else if (freed)
          draining[e] <= 1'b0;

        if (mark && mark_index == 4'(e))
          marked[e] <= 1'b1;
        else if (freed | allocated)
          marked[e] <= 1'b0;
      end
    end
  end

  // Free entry and open release mark as they stand after this edge, with
  // the allocation decided in this cycle, so that P1 and P2 take them from
  // flops. free_index is the entry that the allocation will take.
  // l2_wr_ready arrives late from the port, so both outcomes of this cycle's
  // beat are formed from registers (hold: no entry freed; pop: the entry of
  // a last beat freed) and the port selects between them in front of the
  // flops. This equals the same terms formed from freed_vector.
  logic [ENTRIES-1:0] freed_on_pop;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] kept_hold;
  logic [ENTRIES-1:0] kept_pop;
  logic [ENTRIES-1:0] marked_hold;
  logic [ENTRIES-1:0] marked_pop;
  logic [ENTRIES-1:0] draining_hold;
  logic [ENTRIES-1:0] draining_pop;
  logic               free_hold;
  logic               free_pop;
  logic               open_hold;
  logic               open_pop;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_next
    assign freed_on_pop[e]  = beat_waiting & beat_last & (beat_entry == 4'(e));
    assign free_onehot[e]   = (free_index == 4'(e));
    assign marked_hold[e]   = marking[e] | (marked[e] & ~allocating[e]);
    assign marked_pop[e]    = marking[e] | (marked[e] & ~freed_on_pop[e] & ~allocating[e]);
    assign draining_hold[e] = (drain_start & candidate[e]) | draining[e];
    assign draining_pop[e]  = (drain_start & candidate[e]) | (draining[e] & ~freed_on_pop[e]);
  end

  assign kept_hold = in_use;
  assign kept_pop  = in_use & ~freed_on_pop;
  assign free_hold = alloc_next ? |(~kept_hold & ~free_onehot) : |(~kept_hold);
  assign free_pop  = alloc_next ? |(~kept_pop & ~free_onehot) : |(~kept_pop);
  assign open_hold = |(kept_hold & marked_hold & ~draining_hold);
  assign open_pop  = |(kept_pop & marked_pop & ~draining_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_available <= 1'b1;
      marked_open    <= 1'b0;
    end else begin
      free_available <= l2_wr_ready ? free_pop : free_hold;
      marked_open    <= l2_wr_ready ? open_pop : open_hold;
    end
  end

  // Age order: older[i][j] is set when entry i was allocated before entry j
  logic gclk_age;

  l1d_clock_gate u_cg_age (
    .clk     (clk),
    .enable  (alloc),
    .scan_en (scan_en),
    .gclk    (gclk_age)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age
    logic [ENTRIES-1:0] row;

    always_ff @(posedge gclk_age) begin
      if (alloc_index == 4'(i))
        row <= '0;
      else
        row <= row | allocating;
    end

    assign older[i] = row;
  end

  // Something waits for a free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_pending <= 1'b0;
    end else begin
      if (entry_wait)
        wait_pending <= 1'b1;
      else if (alloc)
        wait_pending <= 1'b0;
    end
  end

  // Entries already draining do not count against the drain level
  logic [3:0] open_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy  <= 4'd0;
      open_count <= 4'd0;
    end else begin
      occupancy  <= 4'($countones(valid));
      open_count <= 4'($countones(valid & ~draining));
    end
  end

  // ==========================================================================
  // Pins and read blocking
  // ==========================================================================

  logic [5:0][ENTRIES-1:0] mq_equal;

  // The line compare is registered to keep it off the drain choice. It lags
  // an allocation by one cycle, which is covered because a new buffer entry
  // is locked and a new miss-queue entry waits a cycle before its read.
  logic [5:0][ENTRIES-1:0] mq_equal_now;

  for (genvar i = 0; i < 6; i++) begin : g_mq_compare
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign mq_equal_now[i][e] = (mq_line[i] == line[e]);
    end
  end

  always_ff @(posedge clk) begin
    mq_equal <= mq_equal_now;
  end

  // A read waits while its line has an entry that drains or is marked by a
  // release, until that entry's last beat is accepted. A read issued before
  // the mark keeps the marked entry pinned until its fill has merged, but an
  // entry still waiting to issue does not pin it, or the two would wait for
  // each other.
  for (genvar i = 0; i < 6; i++) begin : g_mq
    assign mq_blocked[i] = |(mq_equal[i] & valid & (draining | marked));
  end

  always_comb begin
    pinned = '0;
    for (int i = 0; i < 6; i++) begin
      if (mq_primary[i])
        pinned = pinned | (mq_equal[i] & ~(marked & {ENTRIES{~mq_requested[i]}}));
    end
  end

  // The fill takes its match from the compare of its miss-queue entry, so
  // the lookup stays inside the buffer. No entry is allocated in the two
  // cycles before the fill's TAG step, because P2, P3 and the sequencer are
  // idle then, so the compare is current. It is selected before its register,
  // because fill_queue_index already holds in the cycle before TAG.
  logic [ENTRIES-1:0] fill_equal;
  logic [ENTRIES-1:0] fill_vector;

  always_ff @(posedge clk) begin
    fill_equal <= mq_equal_now[fill_queue_index];
  end

  assign fill_vector = fill_equal & valid & ~draining;

  // Rows of the half that hold bytes, reduced per entry ahead of the select
  always_comb begin
    fill_entry = 4'd0;
    fill_mask  = '0;
    fill_rows  = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_vector[e]) begin
        fill_entry = fill_entry | 4'(e);
        fill_mask  = fill_mask | (fill_half ? mask[e][127:64] : mask[e][63:0]);
        fill_rows  = fill_rows | (fill_half ? {|mask[e][127:96], |mask[e][95:64]}
                                            : {|mask[e][63:32], |mask[e][31:0]});
      end
    end
  end

  // ==========================================================================
  // Drain choice
  // ==========================================================================

  logic        drain_wanted;
  logic        read_active;
  logic [3:0]  read_entry;
  logic [1:0]  read_row;
  logic        read_fire;
  logic        read_credit;
  logic [2:0]  wait_count;
  logic        urgent;
  logic        land_valid;
  logic [3:0]  land_entry;
  logic [1:0]  land_row;
  logic [26:0] land_line;
  logic [31:0] land_mask;
  logic [1:0]  queue_count;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_eligible
    assign eligible[e] = valid[e] & ~draining[e] & ~pinned[e] & ~(lock_valid & (lock_entry == 4'(e)));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_oldest
    logic [ENTRIES-1:0] older_column;
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      assign older_column[j] = older[j][e];
    end
    assign oldest[e] = eligible[e] & ~|(eligible & older_column);
  end

  // The oldest eligible entry is registered as the candidate and checked
  // again when it starts, so the age compare stays off the line match path.
  // A candidate that P2 or the sequencer may pick in this cycle waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate       <= '0;
      candidate_index <= 4'd0;
    end else begin
      candidate       <= oldest;
      candidate_index <= oldest_index;
    end
  end

  assign candidate_ready = |(candidate & eligible & ~({ENTRIES{lookup_claim}} & line_equal));

  assign drain_wanted = (open_count > drain_level) | wait_pending | (|(valid & marked & ~draining));
  assign drain_start  = drain_wanted & candidate_ready & (~read_active | (read_fire & (read_row == 2'd3)));

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // A drain that has waited four cycles for P3 takes the next cycle. A P3
  // write that merges the row read just before cannot be delayed, because
  // the macro output is valid for one cycle only.
  assign urgent        = wait_count[2];
  assign port_p3_grant = ~(urgent & port_p3_preemptible);
  assign external_fire = port_priority | (port_p3 & port_p3_grant);
  assign read_credit   = ({1'b0, queue_count} + {2'b0, land_valid}) <= 3'd2;
  assign read_fire     = read_active & read_credit & ~external_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_entry  <= 4'd0;
      read_row    <= 2'd0;
      wait_count  <= 3'd0;
      land_valid  <= 1'b0;
    end else begin
      if (drain_start) begin
        read_active <= 1'b1;
        read_entry  <= candidate_index;
        read_row    <= 2'd0;
      end else if (read_fire) begin
        read_row <= read_row + 2'd1;
        if (read_row == 2'd3)
          read_active <= 1'b0;
      end

      if (read_fire)
        wait_count <= 3'd0;
      else if (read_active & read_credit & port_p3 & ~port_priority & ~urgent)
        wait_count <= wait_count + 3'd1;

      land_valid <= read_fire;
    end
  end

  // The line and sector mask travel with the row read, so the beat queue
  // never selects among the entries. A draining entry takes no more writes,
  // so both are the values at the beat.
  logic [127:0] read_mask;

  assign read_mask = mask[read_entry];

  always_ff @(posedge clk) begin
    land_entry <= read_entry;
    land_row   <= read_row;
    land_line  <= line[read_entry];
    land_mask  <= read_mask[32 * read_row +: 32];
  end

  l1d_sram_64x256 u_wcb_data (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (external_fire ? (port_read | port_write) : read_fire),
    .we      (external_fire & port_write),
    .addr    (external_fire ? {port_entry, port_row} : {read_entry, read_row}),
    .wdata   (port_wdata),
    .rdata   (port_rdata)
  );

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // Three slots let a row read go out every cycle while l2_wr_ready is high,
  // with the decision taken from registers only.
  logic [2:0]   slot_valid;
  logic [5:0]   slot0_tag;
  logic [5:0]   slot1_tag;
  logic [5:0]   slot2_tag;
  logic [255:0] slot1_data;
  logic [255:0] slot2_data;
  logic [26:0]  slot1_line;
  logic [26:0]  slot2_line;
  logic [31:0]  slot1_mask;
  logic [31:0]  slot2_mask;
  logic [5:0]   land_tag;
  logic [5:0]   slot0_next_tag;
  logic [1:0]   queue_next;
  logic         gclk_slot0;
  logic         gclk_slot1;
  logic         gclk_slot2;
  logic         load_slot0;
  logic         load_slot1;
  logic         load_slot2;
  logic         slot0_free;
  logic         slot1_free;

  assign land_tag   = {land_entry, land_row};
  assign beat_waiting = slot_valid[0] & port_rst_n;
  assign beat_pop     = beat_waiting & l2_wr_ready;
  assign beat_entry = slot0_tag[5:2];
  assign beat_last  = (slot0_tag[1:0] == 2'd3);

  assign queue_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign queue_next  = queue_count - 2'(beat_pop) + 2'(land_valid);

  // The gates open for every beat that may move in, and the slot takes it
  // only when free. l2_wr_ready arrives late from the port, so it selects
  // on the data side and not at the gates. A landing row always finds slot 2
  // free, because its read was granted only with a credit for it.
  assign slot0_free = beat_pop | ~slot_valid[0];
  assign slot1_free = beat_pop | ~slot_valid[1];
  assign load_slot0 = slot_valid[1] | land_valid;
  assign load_slot1 = slot_valid[2] | land_valid;
  assign load_slot2 = land_valid;

  assign slot0_next_tag = slot_valid[1] ? slot1_tag : land_tag;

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

  l1d_clock_gate u_cg_slot2 (
    .clk     (clk),
    .enable  (load_slot2),
    .scan_en (scan_en),
    .gclk    (gclk_slot2)
  );

  always_ff @(posedge gclk_slot0) begin
    if (slot0_free) begin
      slot0_tag  <= slot0_next_tag;
      l2_wr_data <= slot_valid[1] ? slot1_data : port_rdata;
      l2_wr_addr <= {slot_valid[1] ? slot1_line : land_line, slot0_next_tag[1:0]};
      l2_wr_mask <= slot_valid[1] ? slot1_mask : land_mask;
    end
  end

  always_ff @(posedge gclk_slot1) begin
    if (slot1_free) begin
      slot1_tag  <= slot_valid[2] ? slot2_tag : land_tag;
      slot1_data <= slot_valid[2] ? slot2_data : port_rdata;
      slot1_line <= slot_valid[2] ? slot2_line : land_line;
      slot1_mask <= slot_valid[2] ? slot2_mask : land_mask;
    end
  end

  always_ff @(posedge gclk_slot2) begin
    slot2_tag  <= land_tag;
    slot2_data <= port_rdata;
    slot2_line <= land_line;
    slot2_mask <= land_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid       <= 3'd0;
      event_drain_beat <= 1'b0;
    end else begin
      slot_valid       <= {queue_next == 2'd3, queue_next >= 2'd2, queue_next != 2'd0};
      event_drain_beat <= beat_pop;
    end
  end

  // The port copy of the synchronized reset falls as soon as rst_n does, so
  // the port is low at every edge inside the reset.
  assign l2_wr_valid = beat_waiting;

endmodule
