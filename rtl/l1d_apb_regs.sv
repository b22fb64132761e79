// ============================================================================
// l1d_apb_regs.sv  APB registers, event counters and clock crossings
// ============================================================================

module l1d_apb_regs #(
  parameter int WCB_ENTRIES = 12
) (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  output logic [3:0]  drain_level,
  input  logic        core_ready,
  input  logic [3:0]  wcb_occupancy,
  input  logic [2:0]  mq_occupancy,
  input  logic        event_load_hit,
  input  logic        event_load_miss,
  input  logic        event_store,
  input  logic        event_release,
  input  logic        event_drain_beat
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] OFFSET_DRAIN_LEVEL = 10'h000;
  localparam logic [9:0] OFFSET_STATUS      = 10'h001;
  localparam logic [9:0] OFFSET_DRAIN_BEATS = 10'h006;
  localparam logic [9:0] OFFSET_CONFIG      = 10'h007;

  localparam logic [3:0] LEVEL_RESET = 4'd4;
  localparam logic [3:0] LEVEL_MAX   = 4'(WCB_ENTRIES - 1);
  localparam int         MQ_DEPTH    = 6;

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(MQ_DEPTH), 4'(WCB_ENTRIES)};

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  logic        core_running;
  logic        level_req;
  logic        level_ack;
  logic        level_ack_pclk;
  logic        level_launch;
  logic        read_req;
  logic        read_ack;
  logic        read_ack_pclk;
  logic        read_issued;
  logic        access_wait;
  logic [3:0]  level_register;
  logic [3:0]  level_sent;
  logic [2:0]  read_select;
  logic [31:0] read_data_clk;
  logic        respond_ready;

  // The synchronized reset falls as soon as presetn does, so no access
  // completes at an edge inside the reset.
  assign apb_pready = respond_ready & presetn_sync;

  // Synchronizers into pclk
  l1d_sync #(.WIDTH(3)) u_sync_pclk (
    .clk (pclk),
    .d   ({rst_n_sync, level_ack, read_ack}),
    .q   ({core_running, level_ack_pclk, read_ack_pclk})
  );

  // Address decode
  logic [9:0] offset;
  logic       hit_level;
  logic       hit_config;
  logic       hit_core;
  logic       start;
  logic       level_write;
  logic [3:0] level_written;

  assign offset     = apb_paddr[11:2];
  assign hit_level  = (offset == OFFSET_DRAIN_LEVEL);
  assign hit_config = (offset == OFFSET_CONFIG);
  assign hit_core   = (offset >= OFFSET_STATUS) && (offset <= OFFSET_DRAIN_BEATS);

  // A setup phase missed during reset is taken from the access phase.
  assign start = apb_psel && !apb_pready && !access_wait;

  assign level_write   = apb_psel && apb_penable && apb_pready && apb_pwrite && hit_level;
  assign level_written = (apb_pwdata > 32'(LEVEL_MAX)) ? LEVEL_MAX : apb_pwdata[3:0];

  // Core register access
  logic core_start;
  logic read_issue;
  logic core_done;
  logic core_abort;

  assign core_start = start && hit_core;
  assign read_issue = access_wait && core_running && !read_issued && !read_req && !read_ack_pclk;
  assign core_done  = access_wait && core_running && read_issued && read_ack_pclk;
  assign core_abort = access_wait && !core_running;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      access_wait <= 1'b0;
      read_issued <= 1'b0;
      read_req    <= 1'b0;
    end else begin
      if (core_start && core_running)
        access_wait <= 1'b1;
      else if (core_done || core_abort)
        access_wait <= 1'b0;

      if (read_issue)
        read_issued <= 1'b1;
      else if (core_done || core_abort)
        read_issued <= 1'b0;

      // An aborted request still runs to its acknowledge.
      if (read_issue)
        read_req <= 1'b1;
      else if (read_ack_pclk)
        read_req <= 1'b0;
    end
  end

  // Response
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;

    if (core_done) begin
      respond      = 1'b1;
      respond_data = read_data_clk;
    end else if (core_abort) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end else if (start) begin
      if (hit_level) begin
        respond      = 1'b1;
        respond_data = {28'd0, level_register};
      end else if (hit_config) begin
        respond      = 1'b1;
        respond_data = CONFIG_VALUE;
      end else if (!hit_core) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (!core_running) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      respond_ready <= 1'b0;
      apb_pslverr   <= 1'b0;
    end else begin
      respond_ready <= respond;
      apb_pslverr   <= respond_error;
    end
  end

  // Gated register banks
  logic gclk_prdata;
  logic gclk_level_register;
  logic gclk_level_sent;
  logic gclk_read_select;

  l1d_clock_gate u_gate_prdata (
    .clk     (pclk),
    .enable  (respond || !presetn_sync),
    .scan_en (scan_en),
    .gclk    (gclk_prdata)
  );

  l1d_clock_gate u_gate_level_register (
    .clk     (pclk),
    .enable  (level_write || !presetn_sync),
    .scan_en (scan_en),
    .gclk    (gclk_level_register)
  );

  l1d_clock_gate u_gate_level_sent (
    .clk     (pclk),
    .enable  (level_launch),
    .scan_en (scan_en),
    .gclk    (gclk_level_sent)
  );

  l1d_clock_gate u_gate_read_select (
    .clk     (pclk),
    .enable  (read_issue),
    .scan_en (scan_en),
    .gclk    (gclk_read_select)
  );

  always_ff @(posedge gclk_prdata) begin
    if (!presetn_sync)
      apb_prdata <= 32'd0;
    else
      apb_prdata <= respond_data;
  end

  always_ff @(posedge gclk_level_register) begin
    if (!presetn_sync)
      level_register <= LEVEL_RESET;
    else
      level_register <= level_written;
  end

  // Drain level handshake

  // The level is sent again after every acknowledge, so the core copy
  // recovers from a reset of either domain however short it was.
  assign level_launch = !level_req && !level_ack_pclk;

  always_ff @(posedge pclk) begin
    if (!presetn_sync)
      level_req <= 1'b0;
    else if (level_launch)
      level_req <= 1'b1;
    else if (level_ack_pclk)
      level_req <= 1'b0;
  end

  // Held while level_req is high
  always_ff @(posedge gclk_level_sent) begin
    level_sent <= level_register;
  end

  // Held while read_req is high
  always_ff @(posedge gclk_read_select) begin
    read_select <= 3'(offset - OFFSET_STATUS);
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic level_req_clk;
  logic read_req_clk;
  logic level_capture;
  logic read_capture;

  l1d_sync #(.WIDTH(2)) u_sync_clk (
    .clk (clk),
    .d   ({level_req, read_req}),
    .q   ({level_req_clk, read_req_clk})
  );

  assign level_capture = level_req_clk && !level_ack;
  assign read_capture  = read_req_clk && !read_ack;

  // A core reset clears the read acknowledge only once the request has
  // fallen. Cleared earlier, it would load the read data again while pclk
  // samples it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      level_ack <= 1'b0;
      read_ack  <= read_ack && read_req_clk;
    end else begin
      level_ack <= level_req_clk;
      read_ack  <= read_req_clk;
    end
  end

  // Drain level copy
  logic gclk_drain_level;

  l1d_clock_gate u_gate_drain_level (
    .clk     (clk),
    .enable  (level_capture || !rst_n_sync),
    .scan_en (scan_en),
    .gclk    (gclk_drain_level)
  );

  always_ff @(posedge gclk_drain_level) begin
    if (!rst_n_sync)
      drain_level <= LEVEL_RESET;
    else
      drain_level <= level_sent;
  end

  // Event counters
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         count_value [COUNTERS];

  assign count_event = {event_drain_beat, event_release, event_store, event_load_miss, event_load_hit};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gclk_count;
    logic [31:0] count;

    l1d_clock_gate u_gate_count (
      .clk     (clk),
      .enable  (count_event[i] || !rst_n_sync),
      .scan_en (scan_en),
      .gclk    (gclk_count)
    );

    always_ff @(posedge gclk_count) begin
      if (!rst_n_sync)
        count <= 32'd0;
      else
        count <= count + 32'd1;
    end

    assign count_value[i] = count;
  end

  // Read data capture
  logic [31:0] read_source [COUNTERS + 1];
  logic [31:0] read_value;
  logic        gclk_read_data;

  assign read_source[0] = {21'd0, mq_occupancy, wcb_occupancy, 3'd0, core_ready};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_read_source
    assign read_source[i + 1] = count_value[i];
  end

  assign read_value = read_source[read_select];

  l1d_clock_gate u_gate_read_data (
    .clk     (clk),
    .enable  (read_capture),
    .scan_en (scan_en),
    .gclk    (gclk_read_data)
  );

  // Held while read_ack is high, a core reset included
  always_ff @(posedge gclk_read_data) begin
    read_data_clk <= read_value;
  end

endmodule
