// ============================================================================
// l1d.sv  Shader-core L1 data cache with write-combining buffer
// ============================================================================

module l1d #(
  parameter int WCB_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic [33:0]  lsu_req_addr,
  input  logic [511:0] lsu_req_wdata,
  input  logic [63:0]  lsu_req_be,
  input  logic [7:0]   lsu_req_id,
  output logic         lsu_rsp_valid,
  output logic [7:0]   lsu_rsp_id,
  output logic [511:0] lsu_rsp_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [27:0]  l2_req_addr,
  output logic [2:0]   l2_req_id,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [2:0]   l2_fill_id,
  input  logic [511:0] l2_fill_data,
  output logic         l2_wr_valid,
  input  logic         l2_wr_ready,
  output logic [28:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_mask,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [543:0] tex_in,
  output logic [543:0] tex_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_sync;
  logic rst_n_lsu;
  logic rst_n_miss_queue;
  logic rst_n_wcb;
  logic presetn_sync;

  l1d_reset_sync #(
    .PORTS (3)
  ) u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync),
    .rst_n_port ({rst_n_wcb, rst_n_miss_queue, rst_n_lsu})
  );

  l1d_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (presetn_sync),
    .rst_n_port ()
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic core_ready;

  logic         head_valid;
  logic [1:0]   head_op;
  logic [27:0]  head_half_line;
  logic [511:0] head_wdata;
  logic [63:0]  head_be;
  logic [7:0]   head_id;
  logic         head_pop;

  logic             tag_read;
  logic             tag_write;
  logic [5:0]       tag_set;
  logic [3:0]       tag_write_way;
  logic [27:0]      tag_write_word;
  logic [3:0][27:0] tag_word;

  logic [5:0] replace_set;
  logic [3:0] replace_line_valid;
  logic [3:0] replace_dirty;
  logic [3:0] replace_victim;
  logic       replace_all_pending;
  logic [1:0] replace_way;
  logic       replace_touch;
  logic       replace_dirty_set;
  logic       replace_dirty_clear;
  logic       replace_pending_set;
  logic       replace_open;

  logic [27:0]      mq_lookup_half_line;
  logic             mq_held_hit;
  logic             mq_head_hit;
  logic             mq_full;
  logic             mq_alloc;
  logic             mq_alloc_primary;
  logic [1:0]       mq_alloc_way;
  logic [7:0]       mq_alloc_id;
  logic [5:0][26:0] mq_entry_line;
  logic [5:0]       mq_entry_primary;
  logic [5:0]       mq_entry_requested;
  logic [5:0]       mq_entry_blocked;
  logic [2:0]       mq_occupancy;

  logic         fill_claim;
  logic         fill_go;
  logic         fill_tag_read;
  logic         fill_tag_write;
  logic [2:0]   fill_queue_index;
  logic         fill_wcb_read;
  logic         fill_data_write;
  logic [5:0]   fill_set;
  logic [1:0]   fill_way;
  logic         fill_half;
  logic [3:0]   fill_wcb_entry;
  logic         fill_wcb_row;
  logic [1:0]   fill_sector_write;
  logic [27:0]  fill_tag_word;
  logic [511:0] fill_data;
  logic         fill_answer_valid;
  logic [7:0]   fill_answer_id;
  logic         fill_pending_clear;

  logic [26:0]  wcb_lookup_line;
  logic         wcb_lookup_claim;
  logic         wcb_match;
  logic         wcb_match_ahead;
  logic         wcb_match_marked;
  logic         wcb_marked_open;
  logic [3:0]   wcb_match_index;
  logic [1:0]   wcb_fill_rows;
  logic [3:0]   wcb_fill_entry;
  logic [63:0]  wcb_fill_mask;
  logic         wcb_free_available;
  logic [3:0]   wcb_free_index;
  logic         wcb_alloc_next;
  logic         wcb_alloc;
  logic [3:0]   wcb_alloc_index;
  logic [26:0]  wcb_alloc_line;
  logic         wcb_lock_valid;
  logic [3:0]   wcb_lock_entry;
  logic         wcb_mark;
  logic [3:0]   wcb_mark_index;
  logic         wcb_entry_wait;
  logic         wcb_port_priority;
  logic         wcb_port_p3;
  logic         wcb_port_p3_preemptible;
  logic         wcb_port_p3_grant;
  logic         wcb_port_read;
  logic         wcb_port_write;
  logic         wcb_port_row_write;
  logic [3:0]   wcb_port_entry;
  logic [1:0]   wcb_port_row;
  logic [255:0] wcb_port_wdata;
  logic [31:0]  wcb_port_wmask;
  logic [255:0] wcb_port_rdata;
  logic [3:0]   wcb_occupancy;

  logic [7:0]       data_addr;
  logic [15:0]      data_ce;
  logic [15:0]      data_we;
  logic [1:0]       data_source;
  logic [511:0]     store_data;
  logic [511:0]     merge_data;
  logic [63:0]      merge_be;
  logic             merge_half;
  logic [1:0]       dirty_ce;
  logic [1:0]       dirty_we;
  logic [1:0]       dirty_source;
  logic [1023:0]    line_rdata;
  logic [1:0][63:0] dirty_rdata;

  logic         field_load;
  logic         field_from_fill;
  logic         field_half;
  logic         field_valid;
  logic [7:0]   field_id;
  logic [511:0] field_data;

  logic [3:0] drain_level;
  logic       event_load_hit;
  logic       event_load_miss;
  logic       event_store;
  logic       event_release;
  logic       event_drain_beat;

  // ==========================================================================
  // LSU port
  // ==========================================================================

  l1d_lsu_if u_lsu_if (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .port_rst_n     (rst_n_lsu),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_op     (lsu_req_op),
    .lsu_req_addr   (lsu_req_addr),
    .lsu_req_wdata  (lsu_req_wdata),
    .lsu_req_be     (lsu_req_be),
    .lsu_req_id     (lsu_req_id),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_half_line (head_half_line),
    .head_wdata     (head_wdata),
    .head_be        (head_be),
    .head_id        (head_id),
    .head_pop       (head_pop),
    .field_valid    (field_valid),
    .field_id       (field_id),
    .field_data     (field_data),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_id     (lsu_rsp_id),
    .lsu_rsp_data   (lsu_rsp_data)
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  l1d_pipe u_pipe (
    .clk                     (clk),
    .rst_n                   (rst_n_sync),
    .scan_en                 (scan_en),
    .head_valid              (head_valid),
    .head_op                 (head_op),
    .head_half_line          (head_half_line),
    .head_wdata              (head_wdata),
    .head_be                 (head_be),
    .head_id                 (head_id),
    .head_pop                (head_pop),
    .tag_read                (tag_read),
    .tag_write               (tag_write),
    .tag_set                 (tag_set),
    .tag_write_way           (tag_write_way),
    .tag_write_word          (tag_write_word),
    .tag_word                (tag_word),
    .replace_set             (replace_set),
    .replace_line_valid      (replace_line_valid),
    .replace_dirty           (replace_dirty),
    .replace_victim          (replace_victim),
    .replace_all_pending     (replace_all_pending),
    .replace_way             (replace_way),
    .replace_touch           (replace_touch),
    .replace_dirty_set       (replace_dirty_set),
    .replace_dirty_clear     (replace_dirty_clear),
    .replace_pending_set     (replace_pending_set),
    .replace_open            (replace_open),
    .mq_lookup_half_line     (mq_lookup_half_line),
    .mq_held_hit             (mq_held_hit),
    .mq_head_hit             (mq_head_hit),
    .mq_full                 (mq_full),
    .mq_alloc                (mq_alloc),
    .mq_alloc_primary        (mq_alloc_primary),
    .mq_alloc_way            (mq_alloc_way),
    .mq_alloc_id             (mq_alloc_id),
    .fill_claim              (fill_claim),
    .fill_go                 (fill_go),
    .fill_tag_read           (fill_tag_read),
    .fill_tag_write          (fill_tag_write),
    .fill_wcb_read           (fill_wcb_read),
    .fill_data_write         (fill_data_write),
    .fill_set                (fill_set),
    .fill_way                (fill_way),
    .fill_half               (fill_half),
    .fill_wcb_entry          (fill_wcb_entry),
    .fill_wcb_row            (fill_wcb_row),
    .fill_sector_write       (fill_sector_write),
    .fill_tag_word           (fill_tag_word),
    .fill_answer_valid       (fill_answer_valid),
    .fill_answer_id          (fill_answer_id),
    .wcb_lookup_line         (wcb_lookup_line),
    .wcb_lookup_claim        (wcb_lookup_claim),
    .wcb_match               (wcb_match),
    .wcb_match_ahead         (wcb_match_ahead),
    .wcb_match_marked        (wcb_match_marked),
    .wcb_marked_open         (wcb_marked_open),
    .wcb_match_index         (wcb_match_index),
    .wcb_free_available      (wcb_free_available),
    .wcb_free_index          (wcb_free_index),
    .wcb_alloc_next          (wcb_alloc_next),
    .wcb_alloc               (wcb_alloc),
    .wcb_alloc_index         (wcb_alloc_index),
    .wcb_alloc_line          (wcb_alloc_line),
    .wcb_lock_valid          (wcb_lock_valid),
    .wcb_lock_entry          (wcb_lock_entry),
    .wcb_mark                (wcb_mark),
    .wcb_mark_index          (wcb_mark_index),
    .wcb_entry_wait          (wcb_entry_wait),
    .wcb_port_priority       (wcb_port_priority),
    .wcb_port_p3             (wcb_port_p3),
    .wcb_port_p3_preemptible (wcb_port_p3_preemptible),
    .wcb_port_p3_grant       (wcb_port_p3_grant),
    .wcb_port_read           (wcb_port_read),
    .wcb_port_write          (wcb_port_write),
    .wcb_port_row_write      (wcb_port_row_write),
    .wcb_port_entry          (wcb_port_entry),
    .wcb_port_row            (wcb_port_row),
    .wcb_port_wdata          (wcb_port_wdata),
    .wcb_port_wmask          (wcb_port_wmask),
    .wcb_port_rdata          (wcb_port_rdata),
    .data_addr               (data_addr),
    .data_ce                 (data_ce),
    .data_we                 (data_we),
    .data_source             (data_source),
    .store_data              (store_data),
    .merge_data              (merge_data),
    .merge_be                (merge_be),
    .merge_half              (merge_half),
    .dirty_ce                (dirty_ce),
    .dirty_we                (dirty_we),
    .dirty_source            (dirty_source),
    .line_rdata              (line_rdata),
    .dirty_rdata             (dirty_rdata),
    .field_load              (field_load),
    .field_from_fill         (field_from_fill),
    .field_half              (field_half),
    .field_valid             (field_valid),
    .field_id                (field_id),
    .event_load_hit          (event_load_hit),
    .event_load_miss         (event_load_miss),
    .event_store             (event_store),
    .event_release           (event_release)
  );

  // ==========================================================================
  // Tags and replacement state
  // ==========================================================================

  l1d_tag_array u_tag_array (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .read       (tag_read),
    .write      (tag_write),
    .set        (tag_set),
    .write_way  (tag_write_way),
    .write_word (tag_write_word),
    .word       (tag_word),
    .init_done  (core_ready)
  );

  l1d_replace u_replace (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .set               (replace_set),
    .line_valid        (replace_line_valid),
    .dirty             (replace_dirty),
    .victim            (replace_victim),
    .all_pending       (replace_all_pending),
    .update_way        (replace_way),
    .touch             (replace_touch),
    .dirty_set         (replace_dirty_set),
    .dirty_clear       (replace_dirty_clear),
    .pending_set       (replace_pending_set),
    .update_open       (replace_open),
    .pending_clear     (fill_pending_clear),
    .pending_clear_set (fill_set),
    .pending_clear_way (fill_way)
  );

  // ==========================================================================
  // Data and dirty-mask lanes
  // ==========================================================================

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic [1:0][63:0] lane_rdata;

    l1d_data_lane u_data_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .addr            (data_addr),
      .ce              ({data_ce[8 + j], data_ce[j]}),
      .we              ({data_we[8 + j], data_we[j]}),
      .write_source    (data_source),
      .store_data      (store_data[64*j +: 64]),
      .merge_data      (merge_data[64*j +: 64]),
      .merge_be        (merge_be[8*j +: 8]),
      .merge_half      (merge_half),
      .fill_data       (fill_data[64*j +: 64]),
      .read_data       (lane_rdata),
      .field_load      (field_load),
      .field_from_fill (field_from_fill),
      .field_half      (field_half),
      .field_data      (field_data[64*j +: 64])
    );

    assign line_rdata[64*j +: 64]       = lane_rdata[0];
    assign line_rdata[512 + 64*j +: 64] = lane_rdata[1];
  end

  l1d_dirty_lane u_dirty_lane (
    .clk          (clk),
    .scan_en      (scan_en),
    .addr         (data_addr),
    .ce           (dirty_ce),
    .we           (dirty_we),
    .write_source (dirty_source),
    .merge_be     (merge_be),
    .merge_half   (merge_half),
    .read_data    (dirty_rdata)
  );

  // ==========================================================================
  // Miss queue and buffer
  // ==========================================================================

  l1d_miss_queue u_miss_queue (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .port_rst_n        (rst_n_miss_queue),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .lookup_half_line  (mq_lookup_half_line),
    .head_half_line    (head_half_line),
    .held_hit          (mq_held_hit),
    .head_hit          (mq_head_hit),
    .full              (mq_full),
    .alloc             (mq_alloc),
    .alloc_primary     (mq_alloc_primary),
    .alloc_way         (mq_alloc_way),
    .alloc_id          (mq_alloc_id),
    .entry_line        (mq_entry_line),
    .entry_primary     (mq_entry_primary),
    .entry_requested   (mq_entry_requested),
    .entry_blocked     (mq_entry_blocked),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .fill_claim        (fill_claim),
    .fill_go           (fill_go),
    .fill_tag_read     (fill_tag_read),
    .fill_tag_write    (fill_tag_write),
    .fill_queue_index  (fill_queue_index),
    .fill_wcb_read     (fill_wcb_read),
    .fill_data_write   (fill_data_write),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_half         (fill_half),
    .fill_wcb_entry    (fill_wcb_entry),
    .fill_wcb_row      (fill_wcb_row),
    .fill_sector_write (fill_sector_write),
    .fill_tag_word     (fill_tag_word),
    .fill_data         (fill_data),
    .tag_word          (tag_word),
    .wcb_fill_rows     (wcb_fill_rows),
    .wcb_fill_entry    (wcb_fill_entry),
    .wcb_fill_mask     (wcb_fill_mask),
    .wcb_rdata         (wcb_port_rdata),
    .answer_valid      (fill_answer_valid),
    .answer_id         (fill_answer_id),
    .pending_clear     (fill_pending_clear),
    .occupancy         (mq_occupancy)
  );

  l1d_wcb #(
    .ENTRIES (WCB_ENTRIES)
  ) u_wcb (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .port_rst_n          (rst_n_wcb),
    .scan_en             (scan_en),
    .drain_level         (drain_level),
    .lookup_line         (wcb_lookup_line),
    .lookup_claim        (wcb_lookup_claim),
    .lookup_match        (wcb_match),
    .lookup_match_ahead  (wcb_match_ahead),
    .lookup_marked       (wcb_match_marked),
    .marked_open         (wcb_marked_open),
    .lookup_index        (wcb_match_index),
    .fill_queue_index    (fill_queue_index),
    .fill_half           (fill_half),
    .fill_rows           (wcb_fill_rows),
    .fill_entry          (wcb_fill_entry),
    .fill_mask           (wcb_fill_mask),
    .free_available      (wcb_free_available),
    .free_index          (wcb_free_index),
    .alloc_next          (wcb_alloc_next),
    .alloc               (wcb_alloc),
    .alloc_index         (wcb_alloc_index),
    .alloc_line          (wcb_alloc_line),
    .lock_valid          (wcb_lock_valid),
    .lock_entry          (wcb_lock_entry),
    .mark                (wcb_mark),
    .mark_index          (wcb_mark_index),
    .entry_wait          (wcb_entry_wait),
    .port_priority       (wcb_port_priority),
    .port_p3             (wcb_port_p3),
    .port_p3_preemptible (wcb_port_p3_preemptible),
    .port_p3_grant       (wcb_port_p3_grant),
    .port_read           (wcb_port_read),
    .port_write          (wcb_port_write),
    .port_row_write      (wcb_port_row_write),
    .port_entry          (wcb_port_entry),
    .port_row            (wcb_port_row),
    .port_wdata          (wcb_port_wdata),
    .port_wmask          (wcb_port_wmask),
    .port_rdata          (wcb_port_rdata),
    .mq_line             (mq_entry_line),
    .mq_primary          (mq_entry_primary),
    .mq_requested        (mq_entry_requested),
    .mq_blocked          (mq_entry_blocked),
    .l2_wr_valid         (l2_wr_valid),
    .l2_wr_ready         (l2_wr_ready),
    .l2_wr_addr          (l2_wr_addr),
    .l2_wr_data          (l2_wr_data),
    .l2_wr_mask          (l2_wr_mask),
    .occupancy           (wcb_occupancy),
    .event_drain_beat    (event_drain_beat)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  l1d_apb_regs #(
    .WCB_ENTRIES (WCB_ENTRIES)
  ) u_apb_regs (
    .pclk             (pclk),
    .presetn_sync     (presetn_sync),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .drain_level      (drain_level),
    .core_ready       (core_ready),
    .wcb_occupancy    (wcb_occupancy),
    .mq_occupancy     (mq_occupancy),
    .event_load_hit   (event_load_hit),
    .event_load_miss  (event_load_miss),
    .event_store      (event_store),
    .event_release    (event_release),
    .event_drain_beat (event_drain_beat)
  );

  // ==========================================================================
  // Texture bus stages
  // ==========================================================================

  logic [543:0] tex_middle;

  l1d_tex_stage #(
    .WIDTH (544)
  ) u_tex_stage_north (
    .clk (clk),
    .d   (tex_in),
    .q   (tex_middle)
  );

  l1d_tex_stage #(
    .WIDTH (544)
  ) u_tex_stage_south (
    .clk (clk),
    .d   (tex_middle),
    .q   (tex_out)
  );

endmodule
