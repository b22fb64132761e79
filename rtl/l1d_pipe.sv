// ============================================================================
// l1d_pipe.sv  Issue, compare, sequencer, waits and port control
// ============================================================================

module l1d_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Request head
  input  logic              head_valid,
  input  logic [1:0]        head_op,
  input  logic [27:0]       head_half_line,
  input  logic [511:0]      head_wdata,
  input  logic [63:0]       head_be,
  input  logic [7:0]        head_id,
  output logic              head_pop,

  // Tag port
  output logic              tag_read,
  output logic              tag_write,
  output logic [5:0]        tag_set,
  output logic [3:0]        tag_write_way,
  output logic [27:0]       tag_write_word,
  input  logic [3:0][27:0]  tag_word,

  // Replacement state
  output logic [5:0]        replace_set,
  output logic [3:0]        replace_line_valid,
  input  logic [3:0]        replace_dirty,
  input  logic [3:0]        replace_victim,
  input  logic              replace_all_pending,
  output logic [1:0]        replace_way,
  output logic              replace_touch,
  output logic              replace_dirty_set,
  output logic              replace_dirty_clear,
  output logic              replace_pending_set,
  output logic              replace_open,

  // Miss queue
  output logic [27:0]       mq_lookup_half_line,
  input  logic              mq_held_hit,
  input  logic              mq_head_hit,
  input  logic              mq_full,
  output logic              mq_alloc,
  output logic              mq_alloc_primary,
  output logic [1:0]        mq_alloc_way,
  output logic [7:0]        mq_alloc_id,

  // Fill sequencer
  input  logic              fill_claim,
  output logic              fill_go,
  input  logic              fill_tag_read,
  input  logic              fill_tag_write,
  input  logic              fill_wcb_read,
  input  logic              fill_data_write,
  input  logic [5:0]        fill_set,
  input  logic [1:0]        fill_way,
  input  logic              fill_half,
  input  logic [3:0]        fill_wcb_entry,
  input  logic              fill_wcb_row,
  input  logic [1:0]        fill_sector_write,
  input  logic [27:0]       fill_tag_word,
  input  logic              fill_answer_valid,
  input  logic [7:0]        fill_answer_id,

  // Buffer
  output logic [26:0]       wcb_lookup_line,
  output logic              wcb_lookup_claim,
  input  logic              wcb_match,
  input  logic              wcb_match_ahead,
  input  logic              wcb_match_marked,
  input  logic              wcb_marked_open,
  input  logic [3:0]        wcb_match_index,
  input  logic              wcb_free_available,
  input  logic [3:0]        wcb_free_index,
  output logic              wcb_alloc_next,
  output logic              wcb_alloc,
  output logic [3:0]        wcb_alloc_index,
  output logic [26:0]       wcb_alloc_line,
  output logic              wcb_lock_valid,
  output logic [3:0]        wcb_lock_entry,
  output logic              wcb_mark,
  output logic [3:0]        wcb_mark_index,
  output logic              wcb_entry_wait,
  output logic              wcb_port_priority,
  output logic              wcb_port_p3,
  output logic              wcb_port_p3_preemptible,
  input  logic              wcb_port_p3_grant,
  output logic              wcb_port_read,
  output logic              wcb_port_write,
  output logic              wcb_port_row_write,
  output logic [3:0]        wcb_port_entry,
  output logic [1:0]        wcb_port_row,
  output logic [255:0]      wcb_port_wdata,
  output logic [31:0]       wcb_port_wmask,
  input  logic [255:0]      wcb_port_rdata,

  // Data and dirty macros
  output logic [7:0]        data_addr,
  output logic [15:0]       data_ce,
  output logic [15:0]       data_we,
  output logic [1:0]        data_source,
  output logic [511:0]      store_data,
  output logic [511:0]      merge_data,
  output logic [63:0]       merge_be,
  output logic              merge_half,
  output logic [1:0]        dirty_ce,
  output logic [1:0]        dirty_we,
  output logic [1:0]        dirty_source,
  input  logic [1023:0]     line_rdata,
  input  logic [127:0]      dirty_rdata,

  // Response field
  output logic              field_load,
  output logic              field_from_fill,
  output logic              field_half,
  output logic              field_valid,
  output logic [7:0]        field_id,

  // Events
  output logic              event_load_hit,
  output logic              event_load_miss,
  output logic              event_store,
  output logic              event_release
);

  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  localparam logic [1:0] SEQUENCE_IDLE    = 2'd0;
  localparam logic [1:0] SEQUENCE_LOOKUP  = 2'd1;
  localparam logic [1:0] SEQUENCE_MIGRATE = 2'd2;
  localparam logic [1:0] SEQUENCE_FINAL   = 2'd3;

  localparam logic [1:0] P3_LOAD   = 2'd0;
  localparam logic [1:0] P3_PARTIAL = 2'd1;
  localparam logic [1:0] P3_BUFFER = 2'd2;

  localparam logic [1:0] SOURCE_STORE = 2'd0;
  localparam logic [1:0] SOURCE_MERGE = 2'd1;
  localparam logic [1:0] SOURCE_FILL  = 2'd2;

  localparam logic [1:0] DIRTY_ONES  = 2'd0;
  localparam logic [1:0] DIRTY_MERGE = 2'd1;
  localparam logic [1:0] DIRTY_ZERO  = 2'd2;

  localparam int LINE_VALID = 26;
  localparam int IN_BUFFER  = 25;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic         p2_valid;
  logic         p2_fresh;
  logic [1:0]   p2_op;
  logic [27:0]  p2_half_line;
  logic [511:0] p2_wdata;
  logic [63:0]  p2_be;
  logic [7:0]   p2_id;
  logic         p2_be_all;
  logic         p2_be_zero;
  logic [1:0]   p2_touch;

  logic         p3_valid;
  logic [1:0]   p3_kind;
  logic [7:0]   p3_id;
  logic         p3_half;
  logic [5:0]   p3_set;
  logic [1:0]   p3_way;
  logic [511:0] p3_wdata;
  logic [63:0]  p3_be;
  logic [3:0]   p3_entry;
  logic         p3_touch_high;
  logic         p3_merge;
  logic         p3_tag_pending;
  logic [27:0]  p3_word;
  logic [1:0]   p3_step;

  logic [1:0]  sequence_state;
  logic        sequence_alloc;
  logic [1:0]  sequence_way;
  logic [26:0] sequence_line;
  logic [27:0] sequence_word;
  logic        sequence_entry_valid;
  logic [3:0]  sequence_entry;
  logic [2:0]  sequence_step;

  logic [5:0]  p2_set;
  logic        p2_half;
  logic [20:0] p2_tag;
  logic [26:0] p2_line;

  logic        mq_lookup_hit;

  assign p2_set  = p2_half_line[6:1];
  assign p2_half = p2_half_line[0];
  assign p2_tag  = p2_half_line[27:7];
  assign p2_line = p2_half_line[27:1];

  // ==========================================================================
  // Stage control from registers
  // ==========================================================================

  logic sequence_busy;
  logic sequence_lookup;
  logic sequence_migrate;
  logic sequence_final;
  logic p3_buffer;
  logic p3_last_step;
  logic p3_done;
  logic p3_accept;
  logic p2_ready;
  logic p2_owns_data;
  logic p2_is_load;
  logic p2_is_store;
  logic p2_is_release;
  logic p2_partial;
  logic tag_taken;
  logic p2_reread;
  logic p1_read;
  logic p1_advance;
  logic p2_leaves;

  assign sequence_busy    = (sequence_state != SEQUENCE_IDLE);
  assign sequence_lookup  = (sequence_state == SEQUENCE_LOOKUP);
  assign sequence_migrate = (sequence_state == SEQUENCE_MIGRATE);
  assign sequence_final   = (sequence_state == SEQUENCE_FINAL);

  assign p2_is_load    = (p2_op == OP_LOAD);
  assign p2_is_store   = (p2_op == OP_STORE);
  assign p2_is_release = (p2_op == OP_RELEASE);
  assign p2_partial    = p2_valid & p2_is_store & ~p2_be_all & ~p2_be_zero;

  assign p3_buffer    = p3_valid & (p3_kind == P3_BUFFER);
  assign p3_last_step = p3_step[0] & (p3_step[1] | ~p3_touch_high);
  assign p3_done      = ~p3_buffer | (p3_last_step & wcb_port_p3_grant);
  assign p3_accept    = ~p3_valid | p3_done;

  // P2 decides only with tag data read in the cycle before and with P3 free
  // at the end of the cycle. Otherwise it reads its tags again.
  assign p2_ready     = p2_valid & p2_fresh & ~sequence_busy & p3_accept & ~fill_claim;
  assign p2_owns_data = p2_ready & (p2_is_load | p2_is_store) & ~p2_be_zero;

  assign tag_taken = fill_tag_read | fill_tag_write | sequence_final | (p3_buffer & p3_tag_pending);
  assign p2_reread = p2_valid & ~sequence_busy & ~fill_claim & (~p2_fresh | ~p3_accept) & ~tag_taken;
  assign p1_read   = head_valid & ~tag_taken & ~fill_claim
                   & ~(p2_valid & (sequence_busy | ~p2_fresh | ~p3_accept));

  // ==========================================================================
  // P2 compare and decision
  // ==========================================================================

  logic [3:0]  way_match;
  logic [3:0]  way_hit;
  logic [1:0]  hit_way;
  logic        present;
  logic        hit;
  logic [27:0] hit_word;
  logic        hit_dirty;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic [1:0] half_valid;

    assign way_match[w] = tag_word[w][LINE_VALID] & (tag_word[w][20:0] == p2_tag);
    assign half_valid   = p2_half ? tag_word[w][24:23] : tag_word[w][22:21];
    assign way_hit[w]   = way_match[w] & (half_valid[0] | ~p2_touch[0]) & (half_valid[1] | ~p2_touch[1]);
  end

  assign hit_way = {way_match[2] | way_match[3], way_match[1] | way_match[3]};
  assign present = |way_match;
  assign hit     = |way_hit;

  always_comb begin
    hit_word = '0;
    for (int w = 0; w < 4; w++) begin
      if (way_match[w])
        hit_word = hit_word | tag_word[w];
    end
  end

  assign hit_dirty = |(way_match & replace_dirty);

  // Victim for an allocating miss
  logic [1:0]  victim_way;
  logic [27:0] victim_word;
  logic        victim_dirty;

  assign victim_way = {replace_victim[2] | replace_victim[3], replace_victim[1] | replace_victim[3]};

  always_comb begin
    victim_word = '0;
    for (int w = 0; w < 4; w++) begin
      if (replace_victim[w])
        victim_word = victim_word | tag_word[w];
    end
  end

  assign victim_dirty = victim_word[LINE_VALID] & (|(replace_victim & replace_dirty));

  // Outcomes
  logic load_hit;
  logic load_miss;
  logic load_secondary;
  logic load_primary;
  logic load_alloc;
  logic store_l1;
  logic store_full;
  logic store_partial;
  logic store_buffer;
  logic release_dirty;
  logic release_clean;
  logic wait_queue;
  logic wait_ways;
  logic wait_fill;
  logic wait_entry;
  logic wait_marked;
  logic p2_wait;
  logic p2_start_sequence;
  logic p2_done;
  logic p2_to_p3;
  logic store_buffer_go;

  assign load_hit       = p2_is_load & (p2_be_zero | hit);
  assign load_miss      = p2_is_load & ~p2_be_zero & ~hit;
  assign load_secondary = load_miss & mq_lookup_hit;
  assign load_primary   = load_miss & ~mq_lookup_hit & present;
  assign load_alloc     = load_miss & ~mq_lookup_hit & ~present;

  assign store_l1      = p2_is_store & ~p2_be_zero & hit;
  assign store_full    = store_l1 & p2_be_all;
  assign store_partial = store_l1 & ~p2_be_all;
  assign store_buffer  = p2_is_store & ~p2_be_zero & ~hit;

  assign release_dirty = p2_is_release & present & hit_dirty;
  assign release_clean = p2_is_release & ~release_dirty;

  // Waits at P2. A store does not merge into an entry marked by a release
  // until that entry drains, so a stream of stores cannot hold it back.
  assign wait_queue  = load_miss & mq_full;
  assign wait_ways   = load_alloc & replace_all_pending;
  assign wait_fill   = store_buffer & mq_lookup_hit;
  assign wait_entry  = store_buffer & ~mq_lookup_hit & ~wcb_match & ~wcb_free_available;
  assign wait_marked = store_buffer & ~mq_lookup_hit & wcb_match_marked;
  assign p2_wait     = wait_queue | wait_ways | wait_fill | wait_entry | wait_marked;

  assign p2_start_sequence = (load_alloc & ~wait_queue & ~wait_ways) | release_dirty;
  assign p2_done           = p2_ready & ~p2_wait & ~p2_start_sequence;
  assign p2_to_p3          = p2_ready & (load_hit | store_partial | (store_buffer & ~p2_wait));
  assign store_buffer_go   = p2_ready & store_buffer & ~p2_wait;

  // ==========================================================================
  // P1 issue and P2 register
  // ==========================================================================

  // A partial store writes back at P3, so the next operation may not enter
  // P2 behind it.
  // P1 takes a store that may wait for a buffer entry as a hold, so that the
  // buffer line match stays off the request-buffer path. A full buffer and
  // an entry marked but not yet draining are the cases that cost a cycle,
  // as is a mark that the buffer takes at the end of this cycle.
  assign p2_leaves  = p2_ready & ~wait_queue & ~wait_ways & ~wait_fill & ~p2_start_sequence
                    & ~(store_buffer & (~wcb_free_available | wcb_marked_open | wcb_mark));
  assign p1_advance = p1_read & (~p2_valid | p2_leaves) & ~p2_partial;
  assign head_pop   = p1_advance;

  logic gclk_p2;

  l1d_clock_gate u_cg_p2 (
    .clk     (clk),
    .enable  (p1_advance),
    .scan_en (scan_en),
    .gclk    (gclk_p2)
  );

  always_ff @(posedge gclk_p2) begin
    p2_op        <= head_op;
    p2_half_line <= head_half_line;
    p2_wdata     <= head_wdata;
    p2_be        <= head_be;
    p2_id        <= head_id;
    p2_be_all    <= &head_be;
    p2_be_zero   <= ~|head_be;
    p2_touch     <= {|head_be[63:32], |head_be[31:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_fresh <= 1'b0;
    end else begin
      p2_valid <= p1_advance | (p2_valid & ~p2_done & ~sequence_final);
      p2_fresh <= p1_advance | p2_reread;
    end
  end

  // The miss-queue hit of the P2 half-line is taken one cycle ahead, for the
  // half-line that P2 will hold and the entries that stay, with a primary
  // entry allocated at this edge added. The queue compare then ends at this
  // flop and not in the P2 decision.
  logic primary_alloc;

  assign primary_alloc = mq_alloc & mq_alloc_primary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mq_lookup_hit <= 1'b0;
    else if (p1_advance)
      mq_lookup_hit <= mq_head_hit | (primary_alloc & (head_half_line == p2_half_line));
    else
      mq_lookup_hit <= mq_held_hit | primary_alloc;
  end

  // ==========================================================================
  // Eviction and release sequencer
  // ==========================================================================

  logic sequence_no_entry;
  logic sequence_entry_found;
  logic gclk_sequence;

  // A migration into an entry marked by a release is cancelled like one
  // without a free entry, and P2 decides again after the entry drains.
  assign sequence_entry_found = (wcb_match & ~wcb_match_marked) | (~wcb_match & wcb_free_available);
  assign sequence_no_entry    = sequence_lookup & ~wcb_match & ~wcb_free_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      sequence_step  <= 3'd0;
    end else begin
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (p2_ready & p2_start_sequence)
            sequence_state <= (release_dirty | victim_dirty) ? SEQUENCE_LOOKUP : SEQUENCE_FINAL;
          sequence_step <= 3'd0;
        end
        SEQUENCE_LOOKUP: begin
          sequence_state <= sequence_entry_found ? SEQUENCE_MIGRATE : SEQUENCE_IDLE;
        end
        SEQUENCE_MIGRATE: begin
          sequence_step <= sequence_step + 3'd1;
          if (sequence_step == 3'd4)
            sequence_state <= SEQUENCE_FINAL;
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  // The registers also load when P2 decides without starting the sequencer.
  // They are read only while it is busy, and the gate stays off the compare.
  l1d_clock_gate u_cg_sequence (
    .clk     (clk),
    .enable  (p2_ready | sequence_lookup | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_sequence)
  );

  always_ff @(posedge gclk_sequence) begin
    if (!rst_n) begin
      sequence_entry_valid <= 1'b0;
    end else if (sequence_lookup) begin
      sequence_entry_valid <= sequence_entry_found;
      sequence_entry       <= wcb_match ? wcb_match_index : wcb_free_index;
    end else begin
      sequence_alloc       <= load_alloc;
      sequence_way         <= load_alloc ? victim_way : hit_way;
      sequence_line        <= load_alloc ? {victim_word[20:0], p2_set} : p2_line;
      sequence_word        <= hit_word;
      sequence_entry_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // P3 register
  // ==========================================================================

  logic       gclk_p3;
  logic [1:0] p3_first_step;

  assign p3_first_step = p2_touch[0] ? {1'b0, ~wcb_match} : {1'b1, ~wcb_match};

  // P3 loads whenever P2 decides, because P3 is free at the end of that
  // cycle. An operation that does not go to P3 leaves p3_valid low, so the
  // gate needs no compare result.
  l1d_clock_gate u_cg_p3 (
    .clk     (clk),
    .enable  (p2_ready),
    .scan_en (scan_en),
    .gclk    (gclk_p3)
  );

  // Stores into an existing entry always read each row first, because the
  // row may still be written by the store ahead of them.
  always_ff @(posedge gclk_p3) begin
    p3_kind       <= load_hit ? P3_LOAD : (store_partial ? P3_PARTIAL : P3_BUFFER);
    p3_id         <= p2_id;
    p3_half       <= p2_half;
    p3_set        <= p2_set;
    p3_way        <= hit_way;
    p3_wdata      <= p2_wdata;
    p3_be         <= p2_be;
    p3_entry      <= wcb_match ? wcb_match_index : wcb_free_index;
    p3_touch_high <= p2_touch[1];
    p3_merge      <= wcb_match;
    p3_word       <= hit_word | (28'd1 << IN_BUFFER);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid       <= 1'b0;
      p3_step        <= 2'd0;
      p3_tag_pending <= 1'b0;
    end else begin
      if (p2_to_p3) begin
        p3_valid       <= 1'b1;
        p3_step        <= p3_first_step;
        p3_tag_pending <= store_buffer & present & ~hit_word[IN_BUFFER];
      end else begin
        if (p3_done)
          p3_valid <= 1'b0;
        p3_tag_pending <= 1'b0;
        if (p3_buffer & wcb_port_p3_grant) begin
          case (p3_step)
            2'd0:    p3_step <= 2'd1;
            2'd1:    p3_step <= p3_merge ? 2'd2 : 2'd3;
            default: p3_step <= 2'd3;
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Tag port
  // ==========================================================================

  // FINAL is entered from P2 or from the last migration step, with the P2
  // line as the lookup line in both cycles and no buffer allocation taking
  // effect in FINAL, so the match taken ahead is the match of FINAL.
  logic [27:0] final_word;

  assign final_word = sequence_alloc ? {1'b0, 1'b1, wcb_match_ahead, 4'd0, p2_tag}
                                : (sequence_word | (28'd1 << IN_BUFFER));

  always_comb begin
    tag_read       = 1'b0;
    tag_write      = 1'b0;
    tag_set        = head_half_line[6:1];
    tag_write_way  = 4'd0;
    tag_write_word = final_word;
    if (fill_tag_read | fill_tag_write) begin
      tag_read       = fill_tag_read;
      tag_write      = fill_tag_write;
      tag_set        = fill_set;
      tag_write_way  = 4'b0001 << fill_way;
      tag_write_word = fill_tag_word;
    end else if (sequence_final) begin
      tag_write      = 1'b1;
      tag_set        = p2_set;
      tag_write_way  = 4'b0001 << sequence_way;
    end else if (p3_buffer & p3_tag_pending) begin
      tag_write      = 1'b1;
      tag_set        = p3_set;
      tag_write_way  = 4'b0001 << p3_way;
      tag_write_word = p3_word;
    end else if (p2_reread) begin
      tag_read       = 1'b1;
      tag_set        = p2_set;
    end else begin
      tag_read       = p1_read;
    end
  end

  // ==========================================================================
  // Data and dirty macros
  // ==========================================================================

  logic       p3_partial;
  logic       migrate_read;
  logic       migrate_write;
  logic [7:0] other_addr;
  logic [1:0] migrate_sector;

  assign p3_partial     = p3_valid & (p3_kind == P3_PARTIAL);
  assign migrate_read   = sequence_migrate & (sequence_step != 3'd4);
  assign migrate_write  = sequence_migrate & (sequence_step != 3'd0);
  assign migrate_sector = 2'(sequence_step - 3'd1);

  always_comb begin
    if (p3_partial)
      other_addr = {p3_way, p3_set};
    else if (sequence_busy)
      other_addr = {sequence_way, p2_set};
    else
      other_addr = {fill_way, fill_set};
  end

  // Only the P2 address comes from the tag compare, and it fans out to every
  // data and dirty macro, so the other sources are selected ahead of it. P2
  // never uses the macros while another source is active, so the final
  // select is decoded from flops alone and not from the P2 decision.
  logic data_other;

  assign data_other = p3_partial | sequence_busy | fill_claim;
  assign data_addr  = data_other ? other_addr : {hit_way, p2_set};

  for (genvar i = 0; i < 16; i++) begin : g_data_control
    localparam int HALF   = i / 8;
    localparam int SECTOR = i / 4;

    assign data_ce[i] = (p2_owns_data & (p2_half == HALF[0]))
                      | (p3_partial & (p3_half == HALF[0]))
                      | (migrate_read & (sequence_step[1:0] == SECTOR[1:0]))
                      | (fill_data_write & (fill_half == HALF[0]) & fill_sector_write[SECTOR % 2]);

    assign data_we[i] = (p2_owns_data & store_full & (p2_half == HALF[0]))
                      | (p3_partial & (p3_half == HALF[0]))
                      | (fill_data_write & (fill_half == HALF[0]) & fill_sector_write[SECTOR % 2]);
  end

  assign data_source = p2_owns_data ? SOURCE_STORE : (p3_partial ? SOURCE_MERGE : SOURCE_FILL);
  assign store_data  = p2_wdata;
  assign merge_data  = p3_wdata;
  assign merge_be    = p3_be;
  assign merge_half  = p3_half;

  for (genvar h = 0; h < 2; h++) begin : g_dirty_control
    assign dirty_ce[h] = (p2_owns_data & p2_is_store & (p2_half == h[0]))
                       | (p3_partial & (p3_half == h[0]))
                       | (migrate_read & (sequence_step[1] == h[0]))
                       | sequence_final;

    assign dirty_we[h] = (p2_owns_data & store_full & (p2_half == h[0]))
                       | (p3_partial & (p3_half == h[0]))
                       | sequence_final;
  end

  assign dirty_source = p2_owns_data ? DIRTY_ONES : (p3_partial ? DIRTY_MERGE : DIRTY_ZERO);

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  logic [255:0] migrate_data;
  logic [31:0]  migrate_mask;
  logic [255:0] p3_sector_data;
  logic [31:0]  p3_sector_be;
  logic [255:0] p3_merged;

  assign migrate_data   = line_rdata[256 * migrate_sector +: 256];
  assign migrate_mask   = dirty_rdata[32 * migrate_sector +: 32];
  assign p3_sector_data = p3_wdata[256 * p3_step[1] +: 256];
  assign p3_sector_be   = p3_be[32 * p3_step[1] +: 32];

  for (genvar b = 0; b < 32; b++) begin : g_buffer_merge
    assign p3_merged[8*b +: 8] = (p3_merge & ~p3_sector_be[b]) ? wcb_port_rdata[8*b +: 8]
                                                               : p3_sector_data[8*b +: 8];
  end

  assign wcb_port_priority       = fill_wcb_read | migrate_write;
  assign wcb_port_p3             = p3_buffer;
  assign wcb_port_p3_preemptible = ~p3_step[0] | ~p3_merge;

  // The row write flag leaves out the migrated mask, which comes from the
  // dirty macro, so the buffer entry gates stay shallow. A migrated row
  // with an empty mask then merges nothing into its entry.
  always_comb begin
    if (fill_wcb_read) begin
      wcb_port_read      = 1'b1;
      wcb_port_write     = 1'b0;
      wcb_port_row_write = 1'b0;
      wcb_port_entry     = fill_wcb_entry;
      wcb_port_row       = {fill_half, fill_wcb_row};
      wcb_port_wdata     = p3_merged;
      wcb_port_wmask     = p3_sector_be;
    end else if (migrate_write) begin
      wcb_port_read      = 1'b0;
      wcb_port_write     = |migrate_mask;
      wcb_port_row_write = 1'b1;
      wcb_port_entry     = sequence_entry;
      wcb_port_row       = migrate_sector;
      wcb_port_wdata     = migrate_data;
      wcb_port_wmask     = migrate_mask;
    end else begin
      wcb_port_read      = p3_buffer & ~p3_step[0];
      wcb_port_write     = p3_buffer & p3_step[0];
      wcb_port_row_write = p3_buffer & p3_step[0];
      wcb_port_entry     = p3_entry;
      wcb_port_row       = {p3_half, p3_step[1]};
      wcb_port_wdata     = p3_merged;
      wcb_port_wmask     = p3_sector_be;
    end
  end

  // Line match, allocation and locks. The select comes from its own flop,
  // because the line fans out to every line compare across the die.
  logic lookup_from_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_from_sequence <= 1'b0;
    else
      lookup_from_sequence <= p2_ready & p2_start_sequence & (release_dirty | victim_dirty);
  end

  assign wcb_lookup_line = lookup_from_sequence ? sequence_line : p2_line;

  // P2 can pick an entry only in a cycle with fresh tags, so a store that
  // waits at P2 leaves every second cycle free for a drain of its line.
  assign wcb_lookup_claim = sequence_lookup | (p2_valid & p2_fresh & ~sequence_busy & (p2_is_store | p2_is_release));

  // Buffer commands leave from registers, so the compare at P2 does not
  // reach across the die into the buffer state in the same cycle.
  logic       alloc_now;
  logic       lock_set;
  logic [3:0] lock_index;
  logic       lock_clear;
  logic [3:0] mark_index_now;
  logic       lock_new;
  logic [3:0] lock_index_last;
  logic [3:0] lock_entry_held;

  assign alloc_now  = (store_buffer_go & ~wcb_match) | (sequence_lookup & ~wcb_match & wcb_free_available);
  assign lock_set   = store_buffer_go | (sequence_lookup & sequence_entry_found);
  assign lock_index = wcb_match ? wcb_match_index : wcb_free_index;
  assign lock_clear = (p3_buffer & p3_done) | (sequence_final & sequence_entry_valid);

  // Allocation for the buffer's free-entry flag
  assign wcb_alloc_next = alloc_now;

  assign mark_index_now = sequence_final ? sequence_entry : wcb_match_index;

  // The release mark is put together in the cycle after the decision, so
  // the buffer line match ends at a flop of its own.
  logic mark_final;
  logic mark_release;
  logic mark_matched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_final   <= 1'b0;
      mark_release <= 1'b0;
    end else begin
      mark_final   <= sequence_final & ~sequence_alloc & sequence_entry_valid;
      mark_release <= p2_ready & release_clean;
    end
  end

  always_ff @(posedge clk) begin
    mark_matched <= wcb_match;
  end

  assign wcb_mark = mark_final | (mark_release & mark_matched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcb_alloc      <= 1'b0;
      wcb_lock_valid <= 1'b0;
      lock_new       <= 1'b0;
      wcb_entry_wait <= 1'b0;
    end else begin
      wcb_alloc      <= alloc_now;
      wcb_entry_wait <= (p2_ready & wait_entry) | sequence_no_entry;
      lock_new       <= lock_set;
      if (lock_set)
        wcb_lock_valid <= 1'b1;
      else if (lock_clear)
        wcb_lock_valid <= 1'b0;
    end
  end

  // The lock index is taken every cycle and held from the cycle after the
  // lock is set, which keeps the line match out of the hold decision.
  always_ff @(posedge clk) begin
    wcb_alloc_index <= wcb_free_index;
    wcb_alloc_line  <= wcb_lookup_line;
    wcb_mark_index  <= mark_index_now;
    lock_index_last <= lock_index;
    if (lock_new)
      lock_entry_held <= lock_index_last;
  end

  assign wcb_lock_entry = lock_new ? lock_index_last : lock_entry_held;

  // ==========================================================================
  // Miss queue and replacement updates
  // ==========================================================================

  assign mq_lookup_half_line = p2_half_line;
  assign mq_alloc            = (p2_ready & (load_secondary | load_primary) & ~mq_full) | (sequence_final & sequence_alloc);
  assign mq_alloc_primary    = sequence_final | load_primary;
  assign mq_alloc_way        = sequence_final ? sequence_way : hit_way;
  assign mq_alloc_id         = p2_id;

  assign replace_set         = p2_set;
  assign replace_way         = sequence_busy ? sequence_way : hit_way;
  assign replace_touch       = (p2_ready & ((p2_is_load & ~p2_be_zero & hit) | store_l1)) | (sequence_final & sequence_alloc);
  assign replace_dirty_set   = p2_ready & store_l1;
  assign replace_dirty_clear = sequence_final;
  assign replace_pending_set = (p2_ready & load_primary & ~mq_full) | (sequence_final & sequence_alloc);
  assign replace_open        = p2_ready | sequence_final;

  for (genvar w = 0; w < 4; w++) begin : g_line_valid
    assign replace_line_valid[w] = tag_word[w][LINE_VALID];
  end

  // Fill waits for P3 and the sequencer, and P2 holds while it runs
  assign fill_go = ~sequence_busy & ~p3_valid;

  // ==========================================================================
  // Response field and events
  // ==========================================================================

  assign field_load      = (p3_valid & (p3_kind == P3_LOAD)) | fill_answer_valid;
  assign field_from_fill = fill_answer_valid;
  assign field_half      = p3_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid     <= 1'b0;
      event_load_hit  <= 1'b0;
      event_load_miss <= 1'b0;
      event_release   <= 1'b0;
    end else begin
      field_valid     <= field_load;
      event_load_hit  <= p2_ready & load_hit;
      event_load_miss <= (p2_ready & (load_secondary | load_primary) & ~mq_full) | (sequence_final & sequence_alloc);
      event_release   <= (p2_ready & release_clean) | (sequence_final & ~sequence_alloc);
    end
  end

  // The store event is put together one cycle after the decision from the
  // terms of a store's wait, each registered where it is formed. The miss
  // queue and buffer line compares then end at flops of their own, and the
  // counter still counts one cycle after the store leaves P2.
  logic store_decided;
  logic store_missed;
  logic store_fill_pending;
  logic store_entry_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_decided <= 1'b0;
    else
      store_decided <= p2_ready & p2_is_store;
  end

  always_ff @(posedge clk) begin
    store_missed        <= store_buffer;
    store_fill_pending  <= mq_lookup_hit;
    store_entry_blocked <= (~wcb_match & ~wcb_free_available) | wcb_match_marked;
  end

  assign event_store = store_decided & ~(store_missed & (store_fill_pending | store_entry_blocked));

  logic gclk_field;

  l1d_clock_gate u_cg_field (
    .clk     (clk),
    .enable  (field_load),
    .scan_en (scan_en),
    .gclk    (gclk_field)
  );

  always_ff @(posedge gclk_field) begin
    field_id <= fill_answer_valid ? fill_answer_id : p3_id;
  end

endmodule
