// ============================================================================
// l1d_tb.sv  Self-checking top-level testbench of the L1 data cache
// ============================================================================

`timescale 1ns/1ps

module l1d_tb;
  import l1d_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_DRAIN_LEVEL = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_LOAD_HITS   = 12'h008;
  localparam logic [11:0] REG_LOAD_MISSES = 12'h00C;
  localparam logic [11:0] REG_STORES      = 12'h010;
  localparam logic [11:0] REG_RELEASES    = 12'h014;
  localparam logic [11:0] REG_DRAIN_BEATS = 12'h018;
  localparam logic [11:0] REG_CONFIG      = 12'h01C;

  localparam int          MISS_QUEUE_DEPTH = 6;
  localparam int          APB_WAIT_LIMIT   = 400;
  localparam int          CORE_WAIT_LIMIT  = 7;
  localparam int          READY_LIMIT      = 100;
  localparam int          RESPONSE_WAIT    = 3000;
  localparam int          HIT_LATENCY      = 5;
  localparam int          INIT_CYCLES      = 64;
  localparam real         PCLK_PERIOD      = 10.0;
  localparam logic [63:0] FULL             = '1;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------
  logic         clk           = 0;
  logic         rst_n         = 1;
  logic         lsu_req_valid = 0;
  logic         lsu_req_ready;
  logic [1:0]   lsu_req_op    = '0;
  logic [33:0]  lsu_req_addr  = '0;
  logic [511:0] lsu_req_wdata = '0;
  logic [63:0]  lsu_req_be    = '0;
  logic [7:0]   lsu_req_id    = '0;
  logic         lsu_rsp_valid;
  logic [7:0]   lsu_rsp_id;
  logic [511:0] lsu_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [27:0]  l2_req_addr;
  logic [2:0]   l2_req_id;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [2:0]   l2_fill_id;
  logic [511:0] l2_fill_data;
  logic         l2_wr_valid;
  logic         l2_wr_ready;
  logic [28:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_mask;
  logic         pclk          = 0;
  logic         presetn       = 1;
  logic         apb_psel      = 0;
  logic         apb_penable   = 0;
  logic         apb_pwrite    = 0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;
  logic [543:0] tex_in        = '0;
  logic [543:0] tex_out;

  l1d dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lsu_req_valid (lsu_req_valid),
    .lsu_req_ready (lsu_req_ready),
    .lsu_req_op    (lsu_req_op),
    .lsu_req_addr  (lsu_req_addr),
    .lsu_req_wdata (lsu_req_wdata),
    .lsu_req_be    (lsu_req_be),
    .lsu_req_id    (lsu_req_id),
    .lsu_rsp_valid (lsu_rsp_valid),
    .lsu_rsp_id    (lsu_rsp_id),
    .lsu_rsp_data  (lsu_rsp_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .l2_wr_valid   (l2_wr_valid),
    .l2_wr_ready   (l2_wr_ready),
    .l2_wr_addr    (l2_wr_addr),
    .l2_wr_data    (l2_wr_data),
    .l2_wr_mask    (l2_wr_mask),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tex_in        (tex_in),
    .tex_out       (tex_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid and never meets it in phase
  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // L2 agent and reference model
  // --------------------------------------------------------------------------
  int unsigned req_ready_percent = 100;
  int unsigned wr_ready_percent  = 100;
  int unsigned fill_delay_min    = 2;
  int unsigned fill_delay_max    = 8;
  bit          fill_hold         = 0;
  int unsigned fill_order        = FILL_RANDOM;
  int unsigned fill_quota        = 32'hFFFF_FFFF;
  bit          wr_hold           = 0;
  int unsigned reads_accepted;
  int unsigned fills_accepted;
  int unsigned fills_started;
  int unsigned beats_accepted;
  int unsigned reads_outstanding;
  bit          drain_open;

  l1d_l2_agent u_l2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_addr        (l2_wr_addr),
    .l2_wr_data        (l2_wr_data),
    .l2_wr_mask        (l2_wr_mask),
    .req_ready_percent (req_ready_percent),
    .wr_ready_percent  (wr_ready_percent),
    .fill_delay_min    (fill_delay_min),
    .fill_delay_max    (fill_delay_max),
    .fill_hold         (fill_hold),
    .fill_order        (fill_order),
    .fill_quota        (fill_quota),
    .wr_hold           (wr_hold),
    .reads_accepted    (reads_accepted),
    .fills_accepted    (fills_accepted),
    .fills_started     (fills_started),
    .beats_accepted    (beats_accepted),
    .reads_outstanding (reads_outstanding),
    .drain_open        (drain_open)
  );

  logic [255:0] ids_outstanding;
  int unsigned  loads_outstanding;
  int unsigned  loads_accepted;
  int unsigned  stores_accepted;
  int unsigned  releases_accepted;
  int unsigned  reserved_accepted;
  int unsigned  responses_seen;

  l1d_lsu_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .lsu_req_valid     (lsu_req_valid),
    .lsu_req_ready     (lsu_req_ready),
    .lsu_req_op        (lsu_req_op),
    .lsu_req_addr      (lsu_req_addr),
    .lsu_req_wdata     (lsu_req_wdata),
    .lsu_req_be        (lsu_req_be),
    .lsu_req_id        (lsu_req_id),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_id        (lsu_rsp_id),
    .lsu_rsp_data      (lsu_rsp_data),
    .outstanding       (ids_outstanding),
    .outstanding_count (loads_outstanding),
    .loads             (loads_accepted),
    .stores            (stores_accepted),
    .releases          (releases_accepted),
    .reserved          (reserved_accepted),
    .responses         (responses_seen)
  );

  // --------------------------------------------------------------------------
  // LSU request driver
  // --------------------------------------------------------------------------
  logic [7:0]  next_id        = '0;
  logic [7:0]  taken_id       = '0;

  always @(posedge clk) begin
    bit taken;
    bit present;

    taken = lsu_req_valid && lsu_req_ready && rst_n;
    if (taken) begin
      void'(l1d_requests::queue.pop_front());
      taken_id = lsu_req_id;
    end

    if (!lsu_req_valid || taken) begin
      present = 0;
      if (l1d_requests::queue.size() > 0) begin
        if (l1d_requests::queue[0].gap > 0) begin
          l1d_requests::queue[0].gap--;
        end else begin
          // Every request gets an id that no load holds, so a stray response shows
          for (int i = 0; i < 256 && !present; i++) begin
            if (!ids_outstanding[next_id] && !(taken && next_id == taken_id)) begin
              present        = 1;
              lsu_req_id    <= #(DRIVE_DELAY) next_id;
              lsu_req_op    <= #(DRIVE_DELAY) l1d_requests::queue[0].op;
              lsu_req_addr  <= #(DRIVE_DELAY) l1d_requests::queue[0].addr;
              lsu_req_wdata <= #(DRIVE_DELAY) l1d_requests::queue[0].wdata;
              lsu_req_be    <= #(DRIVE_DELAY) l1d_requests::queue[0].be;
            end
            next_id++;
          end
        end
      end
      lsu_req_valid <= #(DRIVE_DELAY) present;
      if (!present) begin
        lsu_req_op    <= #(DRIVE_DELAY) 2'(random32());
        lsu_req_addr  <= #(DRIVE_DELAY) {random32(), random32()};
        lsu_req_wdata <= #(DRIVE_DELAY) random_bits512();
        lsu_req_be    <= #(DRIVE_DELAY) random_bits64();
        lsu_req_id    <= #(DRIVE_DELAY) 8'(random32());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------
  // Reset window: from the edge after rst_n is first seen low to the end of
  // tag initialization. The edge right after assertion is not judged,
  // because the flops reset synchronously at that edge.
  int unsigned last_reset_cycle = 0;
  bit          reset_seen       = 0;

  always @(posedge clk) begin
    if (reset_seen && cycle - last_reset_cycle >= 1 && cycle - last_reset_cycle <= INIT_CYCLES) begin
      if (lsu_req_ready)
        fail("lsu_req_ready high in reset or tag initialization");
      if (lsu_rsp_valid)
        fail("lsu_rsp_valid high in reset or tag initialization");
      if (l2_fill_ready)
        fail("l2_fill_ready high in reset or tag initialization");
      if (l2_req_valid)
        fail("l2_req_valid high in reset or tag initialization");
      if (l2_wr_valid)
        fail("l2_wr_valid high in reset or tag initialization");
    end
    if (!rst_n) begin
      last_reset_cycle = cycle;
      reset_seen       = 1;
    end
  end

  // Sets in which a load could have allocated since the last core reset
  logic [63:0] sets_loaded = '0;

  always @(posedge clk) begin
    if (!rst_n)
      sets_loaded <= '0;
    else if (lsu_req_valid && lsu_req_ready && lsu_req_op == OP_LOAD && lsu_req_be != 0)
      sets_loaded[lsu_req_addr[12:7]] <= 1'b1;
  end

  // Texture bus: two stages, no reset
  logic [543:0] tex_previous     = '0;
  logic [543:0] tex_previous_two = '0;
  int unsigned  tex_edges        = 0;

  always @(posedge clk) begin
    if (tex_edges >= 2 && tex_out !== tex_previous_two)
      fail($sformatf("tex_out %h differs from tex_in two cycles earlier %h", tex_out, tex_previous_two));
    tex_previous_two = tex_previous;
    tex_previous     = tex_in;
    tex_edges++;
    tex_in <= #(DRIVE_DELAY) l1d_random::bits544();
  end

  // APB: no completion while the slave is in reset, errors read zero
  bit presetn_low_one = 1;
  bit presetn_low_two = 1;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready) begin
      if (presetn_low_one || presetn_low_two)
        fail("APB access completed while presetn or its synchronizer holds reset");
      if (apb_pslverr && !apb_pwrite && apb_prdata != 0)
        fail($sformatf("APB error completion at %h with prdata %h", apb_paddr, apb_prdata));
    end
    presetn_low_two = presetn_low_one;
    presetn_low_one = !presetn;
  end

  // Wait states of STATUS and counter accesses, counted from the first edge
  // at which the block is out of reset. Its synchronizer is followed from
  // the falling edge of presetn, because a pulse between two pclk edges
  // resets the block and not the master, and the block restarts the access.
  bit          block_reset_one = 1;
  bit          block_reset_two = 1;
  int unsigned wait_states     = 0;
  int unsigned wait_states_max = 0;

  always @(negedge presetn) begin
    block_reset_one = 1;
    block_reset_two = 1;
  end

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_paddr >= REG_STATUS && apb_paddr < REG_CONFIG) begin
      if (apb_pready) begin
        if (wait_states > CORE_WAIT_LIMIT)
          fail($sformatf("APB access to %h completed after %0d wait states, limit %0d", apb_paddr, wait_states,
                         CORE_WAIT_LIMIT));
        if (wait_states > wait_states_max)
          wait_states_max = wait_states;
        wait_states = 0;
      end else if (block_reset_two) begin
        wait_states = 0;
      end else begin
        wait_states++;
      end
    end else begin
      wait_states = 0;
    end
    block_reset_two = block_reset_one;
    block_reset_one = !presetn;
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  int unsigned cycle_limit = 20000;
  int unsigned test_start  = 0;
  string       test_name   = "random";
  int unsigned seed        = 1;
  int unsigned wcb_entries = 12;

  task automatic end_run();
    note($sformatf("since the last core reset: %0d loads, %0d responses, %0d stores, %0d releases, %0d reserved, %0d reads, %0d beats",
                   loads_accepted, responses_seen, stores_accepted, releases_accepted, reserved_accepted,
                   reads_accepted, beats_accepted));
    note($sformatf("longest access to STATUS or a counter: %0d wait states", wait_states_max));
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - test_start >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still going after %0d cycles", test_name, cycle_limit));
      end_run();
    end
    if (failures >= FAILURE_LIMIT)
      end_run();
  end

  task automatic cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int unsigned count);
    repeat (count) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  task automatic push(logic [1:0] op, logic [33:0] addr, logic [511:0] wdata, logic [63:0] be,
                      int unsigned gap = 0);
    l1d_requests::push(op, addr, wdata, be, gap);
  endtask

  task automatic load(logic [33:0] addr, logic [63:0] be = FULL, int unsigned gap = 0);
    l1d_requests::load(addr, be, gap);
  endtask

  task automatic store(logic [33:0] addr, logic [63:0] be = FULL, int unsigned gap = 0);
    l1d_requests::store(addr, be, gap);
  endtask

  task automatic release_line(logic [33:0] addr, int unsigned gap = 0);
    l1d_requests::release_line(addr, gap);
  endtask

  // Byte address of a half; the low six bits are ignored by the block
  function automatic logic [33:0] address_of(logic [20:0] tag, logic [5:0] set, logic half);
    return {tag, set, half, 6'(random32())};
  endfunction

  // Tags never used before in the run, so their lines are absent
  logic [20:0] tag_next = 21'h10_0000;

  function automatic logic [20:0] fresh_tag();
    tag_next++;
    return tag_next;
  endfunction

  function automatic logic [63:0] partial_enables();
    return l1d_requests::partial_enables();
  endfunction

  task automatic wait_queue();
    int unsigned waited = 0;
    while (l1d_requests::queue.size() > 0 || lsu_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited == 6000) begin
        fail("requests not accepted");
        end_run();
      end
    end
  endtask

  // Nothing in flight on any port for a while
  task automatic wait_idle(int unsigned quiet = 40);
    int unsigned calm   = 0;
    int unsigned waited = 0;
    while (calm < quiet) begin
      @(posedge clk);
      waited++;
      if (l1d_requests::queue.size() == 0 && !lsu_req_valid && loads_outstanding == 0 && reads_outstanding == 0 &&
          !l2_fill_valid && !l2_req_valid && !l2_wr_valid && !drain_open)
        calm++;
      else
        calm = 0;
      if (waited == 8000) begin
        fail($sformatf("block not idle: %0d requests queued, %0d loads and %0d reads outstanding",
                       l1d_requests::queue.size(), loads_outstanding, reads_outstanding));
        end_run();
      end
    end
  endtask

  task automatic l2_fast();
    req_ready_percent = 100;
    wr_ready_percent  = 100;
    fill_delay_min    = 2;
    fill_delay_max    = 6;
    fill_hold         = 0;
    fill_order        = FILL_RANDOM;
    fill_quota        = 32'hFFFF_FFFF;
    wr_hold           = 0;
  endtask

  task automatic check_line_in_l2(logic [26:0] line, string label);
    for (int h = 0; h < 2; h++) begin
      logic [511:0] expected;
      logic [511:0] seen;
      expected = reference_memory.read({line, 1'(h)});
      seen     = l2_memory.read({line, 1'(h)});
      if (expected !== seen)
        fail($sformatf("%s: L2 half %h expected %h seen %h", label, {line, 1'(h)}, expected, seen));
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // One process drives the bus from a queue of transfers, back to back when
  // more than one waits. Tasks post a transfer and wait for its ticket.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_command_t;

  apb_command_t apb_commands [$];
  logic [31:0]  apb_results  [int unsigned];
  bit           apb_errors   [int unsigned];
  int unsigned  apb_posted   = 0;
  int unsigned  apb_finished = 0;
  int unsigned  apb_phase    = 0;
  int unsigned  apb_waited   = 0;
  bit           apb_direct   = 0;

  task automatic apb_setup();
    apb_psel    <= #(APB_DELAY) 1;
    apb_penable <= #(APB_DELAY) 0;
    apb_pwrite  <= #(APB_DELAY) apb_commands[0].write;
    apb_paddr   <= #(APB_DELAY) apb_commands[0].address;
    apb_pwdata  <= #(APB_DELAY) apb_commands[0].data;
    apb_phase    = 1;
  endtask

  always @(posedge pclk) begin
    if (!presetn && apb_phase != 0) begin

      // The master is reset with the slave: queued transfers are dropped
      while (apb_commands.size() > 0) begin
        void'(apb_commands.pop_front());
        apb_results[apb_finished] = '0;
        apb_errors[apb_finished]  = 1;
        apb_finished++;
      end
      apb_psel    <= #(APB_DELAY) 0;
      apb_penable <= #(APB_DELAY) 0;
      apb_phase    = 0;
    end else case (apb_phase)
      0: if (apb_commands.size() > 0 && !apb_direct)
        apb_setup();
      1: begin
        apb_penable <= #(APB_DELAY) 1;
        apb_phase    = 2;
        apb_waited   = 0;
      end
      default: begin
        if (apb_pready) begin
          apb_results[apb_finished] = apb_prdata;
          apb_errors[apb_finished]  = apb_pslverr;
          apb_finished++;
          void'(apb_commands.pop_front());
          if (apb_commands.size() > 0) begin
            apb_setup();
          end else begin
            apb_psel    <= #(APB_DELAY) 0;
            apb_penable <= #(APB_DELAY) 0;
            apb_pwdata  <= #(APB_DELAY) random32();
            apb_paddr   <= #(APB_DELAY) 12'(random32());
            apb_phase    = 0;
          end
        end else if (++apb_waited == APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h never completed", apb_commands[0].address));
          end_run();
        end
      end
    endcase
  end

  task automatic apb_post(bit write, logic [11:0] address, logic [31:0] data, output int unsigned ticket);
    apb_command_t command;
    command.write   = write;
    command.address = address;
    command.data    = data;
    ticket          = apb_posted++;
    apb_commands.push_back(command);
  endtask

  task automatic apb_collect(int unsigned ticket, output logic [31:0] read_data, output bit error);
    while (apb_finished <= ticket)
      @(posedge pclk);
    read_data = apb_results[ticket];
    error     = apb_errors[ticket];
    apb_results.delete(ticket);
    apb_errors.delete(ticket);
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int unsigned ticket;
    apb_post(write, address, data, ticket);
    apb_collect(ticket, read_data, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(0, address, 32'd0, data, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused, error);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h completed with pslverr", label, address));
    else if (data !== expected)
      fail($sformatf("%s: read of %h expected %h seen %h", label, address, expected, data));
  endtask

  task automatic apb_write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  // The core copy follows within 8 pclk + 8 clk
  task automatic set_drain_level(int unsigned level);
    apb_write_ok(REG_DRAIN_LEVEL, level);
    pclk_cycles(10);
  endtask

  task automatic read_status(output bit ready, output int unsigned buffered, output int unsigned misses);
    logic [31:0] data;
    bit          error;
    apb_read(REG_STATUS, data, error);
    if (error)
      fail("STATUS read completed with pslverr outside reset");
    ready    = data[0];
    buffered = data[7:4];
    misses   = data[10:8];
    if (buffered > wcb_entries || misses > MISS_QUEUE_DEPTH || data[3:1] != 0 || data[31:11] != 0)
      fail($sformatf("STATUS %h out of range", data));
  endtask

  task automatic expect_status(int unsigned buffered, int unsigned misses, string label);
    bit          ready;
    int unsigned seen_buffered;
    int unsigned seen_misses;
    read_status(ready, seen_buffered, seen_misses);
    if (!ready || seen_buffered != buffered || seen_misses != misses)
      fail($sformatf("%s: STATUS ready %0d buffer %0d miss queue %0d, expected 1, %0d, %0d",
                     label, ready, seen_buffered, seen_misses, buffered, misses));
  endtask

  // Five reads posted together, so the core register accesses run back to back
  task automatic read_counters(output int unsigned hits, output int unsigned misses, output int unsigned stores,
                               output int unsigned releases, output int unsigned beats);
    logic [11:0] addresses [5];
    int unsigned tickets   [5];
    logic [31:0] values    [5];
    bit          error;
    bit          any_error = 0;
    addresses = '{REG_LOAD_HITS, REG_LOAD_MISSES, REG_STORES, REG_RELEASES, REG_DRAIN_BEATS};
    foreach (addresses[i])
      apb_post(0, addresses[i], 32'd0, tickets[i]);
    foreach (addresses[i]) begin
      apb_collect(tickets[i], values[i], error);
      any_error |= error;
    end
    if (any_error)
      fail("counter read completed with pslverr outside reset");
    hits     = values[0];
    misses   = values[1];
    stores   = values[2];
    releases = values[3];
    beats    = values[4];
  endtask

  // At quiescence every counter equals what the ports saw since the core reset
  task automatic check_counters(string label);
    int unsigned hits;
    int unsigned misses;
    int unsigned stores;
    int unsigned releases;
    int unsigned beats;
    read_counters(hits, misses, stores, releases, beats);
    if (hits + misses != loads_accepted)
      fail($sformatf("%s: LOAD_HITS %0d + LOAD_MISSES %0d, loads accepted %0d", label, hits, misses, loads_accepted));
    if (stores != stores_accepted)
      fail($sformatf("%s: STORES %0d, stores accepted %0d", label, stores, stores_accepted));
    if (releases != releases_accepted)
      fail($sformatf("%s: RELEASES %0d, releases accepted %0d", label, releases, releases_accepted));
    if (beats != beats_accepted)
      fail($sformatf("%s: DRAIN_BEATS %0d, beats accepted %0d", label, beats, beats_accepted));
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  task automatic wait_ready();
    int unsigned waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!lsu_req_ready && waited < INIT_CYCLES + READY_LIMIT);
    if (!lsu_req_ready) begin
      fail("lsu_req_ready never rose after reset");
      end_run();
    end
  endtask

  task automatic power_on();
    logic [31:0] data;
    bit          error;

    // Both resets fall after time zero, so the asynchronous clear sees an edge
    #0.3;
    rst_n   = 0;
    presetn = 0;
    cycles(8);
    #0.41;
    rst_n = 1;
    pclk_cycles(2);
    #2.3;
    presetn = 1;
    wait_ready();

    apb_read(REG_CONFIG, data, error);
    if (error || data[3:0] < 8 || data[3:0] > 12 || data[7:4] != MISS_QUEUE_DEPTH || data[31:8] != 0)
      fail($sformatf("CONFIG reads %h", data));
    else
      wcb_entries = data[3:0];
    apb_expect(REG_DRAIN_LEVEL, 32'd4, "DRAIN_LEVEL after power-on");
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------
  bit          traffic_on  = 0;
  logic [5:0]  pool_sets [4];
  logic [20:0] pool_tags [7];

  task automatic choose_pool();
    for (int i = 0; i < 4; i++)
      pool_sets[i] = 6'(32 + 8 * i + random_below(8));
    for (int i = 0; i < 7; i++)
      pool_tags[i] = 21'(random_below(21'h0F_FFFF));
  endtask

  function automatic l1d_request random_request();
    l1d_request    request;
    int unsigned pick;
    logic [20:0] tag;
    logic [5:0]  set;
    if (chance(8)) begin
      tag = fresh_tag();
      set = 6'(random32());
    end else begin
      tag = pool_tags[random_below(7)];
      set = pool_sets[random_below(4)];
    end
    request.addr  = address_of(tag, set, 1'(random32()));
    request.wdata = random_bits512();
    pick = random_below(100);
    if (pick < 42) begin
      request.op = OP_LOAD;
      request.be = chance(75) ? FULL : partial_enables();
    end else if (pick < 80) begin
      request.op = OP_STORE;
      request.be = chance(40) ? FULL : partial_enables();
    end else if (pick < 91) begin
      request.op = OP_RELEASE;
      request.be = random_bits64();
    end else if (pick < 94) begin
      request.op = OP_RESERVED;
      request.be = random_bits64();
    end else if (pick < 97) begin
      request.op = OP_LOAD;
      request.be = '0;
    end else begin
      request.op = OP_STORE;
      request.be = '0;
    end
    case (random_below(10))
      0, 1:    request.gap = random_range(1, 3);
      2:       request.gap = random_range(4, 20);
      default: request.gap = 0;
    endcase
    return request;
  endfunction

  task automatic random_traffic(int unsigned count);
    for (int i = 0; i < count && traffic_on; i++) begin
      while (l1d_requests::queue.size() >= 3)
        @(posedge clk);
      l1d_requests::queue.push_back(random_request());
    end
  endtask

  // New L2 behaviour every few hundred cycles
  task automatic l2_weather();
    while (traffic_on) begin
      req_ready_percent = random_range(25, 100);
      wr_ready_percent  = random_range(20, 100);
      fill_delay_min    = random_range(1, 20);
      fill_delay_max    = fill_delay_min + random_range(0, 80);
      fill_order        = random_below(3);
      wr_hold           = chance(15);
      cycles(random_range(150, 450));
    end
    l2_fast();
  endtask

  // Drain level changes and STATUS reads beside the traffic
  task automatic apb_weather();
    while (traffic_on) begin
      int unsigned level;
      bit          ready;
      int unsigned buffered;
      int unsigned misses;
      level = chance(80) ? random_below(16) : random32();
      apb_write_ok(REG_DRAIN_LEVEL, level);
      apb_expect(REG_DRAIN_LEVEL, (level > wcb_entries - 1) ? wcb_entries - 1 : level, "DRAIN_LEVEL in traffic");
      read_status(ready, buffered, misses);
      if (!ready)
        fail("STATUS shows the core not ready in traffic");
      cycles(random_range(100, 400));
    end
  endtask

  task automatic random_phase(int unsigned count);
    traffic_on = 1;
    fork
      begin
        random_traffic(count);
        traffic_on = 0;
      end
      l2_weather();
      apb_weather();
    join
    wait_queue();
  endtask

  // --------------------------------------------------------------------------
  // End of every run
  // --------------------------------------------------------------------------
  // Release every line written since the core reset, let the buffer drain
  // and compare the L2 with the reference memory.
  task automatic final_check();
    bit [26:0] lines [$];
    traffic_on = 0;
    l2_fast();
    wait_idle();
    foreach (stored_lines[line])
      lines.push_back(line);
    foreach (lines[i])
      release_line({lines[i], 7'(random32())});
    wait_idle();
    void'(l2_memory.compare(reference_memory, "L2 against reference after releases"));
    expect_status(0, 0, "STATUS at the end");
    check_counters("counters at the end");
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  // --------------------------------------------------------------------------
  // random: mixed traffic with back-pressure on all three L2 channels
  // --------------------------------------------------------------------------
  task automatic test_random();
    cycle_limit = 12000;
    choose_pool();
    random_phase(900);
  endtask

  // --------------------------------------------------------------------------
  // Common steps of the directed cases
  // --------------------------------------------------------------------------
  task automatic preload(logic [20:0] tag, logic [5:0] set);
    load(address_of(tag, set, 0));
    load(address_of(tag, set, 1));
  endtask

  task automatic wait_until(ref int unsigned value, input int unsigned target, input string label);
    int unsigned waited = 0;
    while (value < target) begin
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("%s: still %0d after 2000 cycles, expected %0d", label, value, target));
        end_run();
      end
    end
  endtask

  task automatic expect_misses_in_use(int unsigned misses, string label);
    bit          ready;
    int unsigned buffered;
    int unsigned seen;
    read_status(ready, buffered, seen);
    if (seen != misses)
      fail($sformatf("%s: STATUS shows %0d miss-queue entries, expected %0d", label, seen, misses));
  endtask

  task automatic buffered_entries(output int unsigned buffered);
    bit          ready;
    int unsigned misses;
    read_status(ready, buffered, misses);
  endtask

  // Cycles from the handshake edge to the edge that samples the response
  task automatic measure_latency(logic [33:0] addr, logic [63:0] be, output int unsigned latency);
    int unsigned taken_cycle = 0;
    logic [7:0]  id          = '0;
    int unsigned waited      = 0;
    bit          seen        = 0;
    wait_idle(20);
    load(addr, be);
    while (!seen && waited < 200) begin
      @(posedge clk);
      waited++;
      if (lsu_req_valid && lsu_req_ready && rst_n) begin
        seen        = 1;
        taken_cycle = cycle;
        id          = lsu_req_id;
      end
    end
    seen   = 0;
    waited = 0;
    while (!seen && waited < RESPONSE_WAIT) begin
      @(posedge clk);
      waited++;
      seen = lsu_rsp_valid && lsu_rsp_id == id;
    end
    if (!seen) begin
      fail("load for the latency figure has no response");
      end_run();
    end
    latency = cycle - taken_cycle;
  endtask

  // --------------------------------------------------------------------------
  // Every set
  // --------------------------------------------------------------------------
  logic [20:0] sweep_tags [64][4];

  // Four lines in each set, read twice: the second pass must hit throughout.
  // A set that a load has used since the reset may hold one to three lines,
  // and the tree pseudo-LRU then can evict a sweep line in favour of an older
  // one. Such a set is filled with four fresh lines first. Four misses in a
  // full set with no hit between them take all four ways, whatever the tree.
  task automatic sweep_sets(string label);
    int unsigned hits_before;
    int unsigned misses_before;
    int unsigned hits_after;
    int unsigned misses_after;
    int unsigned unused;
    logic [63:0] used;
    used = sets_loaded;
    for (int set = 0; set < 64; set++)
      if (used[set])
        for (int way = 0; way < 4; way++)
          load(address_of(fresh_tag(), 6'(set), 1'(way)));
    wait_idle();
    note($sformatf("%s: %0d sets used since the reset filled before the sweep", label, $countones(used)));
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < 4; way++) begin
        sweep_tags[set][way] = fresh_tag();
        load(address_of(sweep_tags[set][way], 6'(set), 0));
      end
    wait_idle();
    read_counters(hits_before, misses_before, unused, unused, unused);
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < 4; way++)
        load(address_of(sweep_tags[set][way], 6'(set), 0), partial_enables());
    wait_idle();
    read_counters(hits_after, misses_after, unused, unused, unused);
    if (hits_after - hits_before != 256 || misses_after != misses_before)
      fail($sformatf("%s: second pass over four lines in every set gave %0d hits and %0d misses", label,
                     hits_after - hits_before, misses_after - misses_before));
  endtask

  // One dirty line in each set
  task automatic sweep_stores();
    for (int set = 0; set < 64; set++)
      store(address_of(sweep_tags[set][set % 4], 6'(set), 0), partial_enables());
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone in mid-traffic (review findings L2 and L6), and
  // right after single loads, stores and releases, with the event counters
  // read after each reset
  // --------------------------------------------------------------------------
  task automatic core_reset_in_traffic();
    logic [31:0] data;
    bit          error;
    logic [31:0] reply_data;
    bit          reply_error;
    int unsigned rise_cycle;
    int unsigned ticket;

    // The reset asserts in the first access cycle of a STATUS read
    while (apb_commands.size() > 0 || apb_phase != 0)
      @(posedge pclk);
    apb_post(0, REG_STATUS, 32'd0, ticket);
    wait (apb_phase == 2);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n      = 0;
    traffic_on = 0;
    apb_collect(ticket, data, error);
    if (!error && (data[3:1] != 0 || data[31:11] != 0))
      fail($sformatf("L6: STATUS read over the start of a core reset gave %h", data));
    note($sformatf("STATUS read over the start of the core reset completed with pslverr %0d", error));

    // Core registers answer with the error, APB registers as usual
    pclk_cycles(4);
    apb_read(REG_LOAD_HITS, data, error);
    if (!error || data != 0)
      fail($sformatf("L6: LOAD_HITS read in core reset gave pslverr %0d prdata %h", error, data));
    apb_read(REG_STATUS, data, error);
    if (!error || data != 0)
      fail($sformatf("L6: STATUS read in core reset gave pslverr %0d prdata %h", error, data));
    apb_expect(REG_DRAIN_LEVEL, 32'd2, "DRAIN_LEVEL in core reset");
    apb_expect(REG_CONFIG, {24'd0, 4'(MISS_QUEUE_DEPTH), 4'(wcb_entries)}, "CONFIG in core reset");
    pclk_cycles(4);

    // A load waits at the port for the end of the reset
    load(address_of(pool_tags[0], pool_sets[0], 1));

    // The reset ends while an APB access is under way
    fork
      begin
        apb_read(REG_LOAD_MISSES, data, error);
        if (data != 0)
          fail($sformatf("L6: LOAD_MISSES read over the end of a core reset gave %h", data));
      end
      begin
        @(posedge pclk);
        #4.1;
        rst_n      = 1;
        rise_cycle = cycle;
        fork
          first_request_after_reset(rise_cycle);
          begin
            // Reads right after the reset, while the acknowledge of the cut
            // read crosses back. STATUS[0] rises one cycle before the load
            // at the port is taken, and the counters hold only the loads
            // taken since the reset.
            logic [11:0] addresses [4];
            int unsigned tickets   [4];
            bit          wrong;
            addresses = '{REG_STATUS, REG_LOAD_HITS, REG_STATUS, REG_LOAD_MISSES};
            foreach (addresses[i])
              apb_post(0, addresses[i], 32'd0, tickets[i]);
            foreach (addresses[i]) begin
              apb_collect(tickets[i], reply_data, reply_error);
              if (addresses[i] == REG_STATUS)
                wrong = reply_data[0] && loads_accepted == 0;
              else
                wrong = reply_data > loads_accepted;
              if (!reply_error && wrong)
                fail($sformatf("L6: read of %h gave %h %0d cycles after the core reset, %0d loads taken",
                               addresses[i], reply_data, cycle - rise_cycle, loads_accepted));
            end
          end
        join
      end
    join
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    cycles(3);
    #(period_ns * 0.21);
    rst_n = 1;
    wait_ready();
  endtask

  // The request waiting at the port is taken at the first edge with ready
  task automatic first_request_after_reset(int unsigned rise_cycle);
    int unsigned waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!lsu_req_ready && waited < INIT_CYCLES + READY_LIMIT);
    if (!lsu_req_ready)
      fail("lsu_req_ready never rose after the core reset");
    else if (!lsu_req_valid)
      fail("bench offered no request at the first ready cycle after the core reset");
    else
      note($sformatf("first request after the core reset taken %0d cycles after rst_n rose", cycle - rise_cycle));
  endtask

  // The event counters restart from zero at a core reset, whatever the block
  // was about to count when the reset fell. One request is taken alone, rst_n
  // falls 0.37 of a period after the edge that comes `delay` edges after the
  // one that took it, and once the reset has ended, with nothing taken since,
  // every counter reads zero. An event of that request that the reset left
  // standing is counted at the first edge after the reset and reads as one.
  task automatic reset_after_taken(string label, int unsigned delay);
    int unsigned waited = 0;
    bit          taken;
    do begin
      @(posedge clk);
      waited++;
      taken = lsu_req_valid && lsu_req_ready;
    end while (!taken && waited < INIT_CYCLES + READY_LIMIT);
    if (!taken) begin
      fail($sformatf("%s: the request was never taken", label));
      end_run();
    end
    cycles(delay);
    #(period_ns * 0.37);
    rst_n = 0;
    cycles(3);
    #(period_ns * 0.21);
    rst_n = 1;
    wait_ready();
    if (loads_accepted != 0 || stores_accepted != 0 || releases_accepted != 0 || beats_accepted != 0)
      fail($sformatf("%s: the ports took requests or beats after the reset", label));
    check_counters(label);
  endtask

  task automatic reset_after_load(bit hit, int unsigned delay);
    logic [20:0] tag = fresh_tag();
    logic [5:0]  set = 6'(random32());
    string       label;
    if (hit)
      label = $sformatf("counters after a core reset %0d edges after a load hit was taken", delay);
    else
      label = $sformatf("counters after a core reset %0d edges after a load miss was taken", delay);
    if (hit) begin
      preload(tag, set);
      wait_idle(20);
    end
    load(address_of(tag, set, 0));
    reset_after_taken(label, delay);
  endtask

  // Stores and releases, each on a line brought to its state first
  typedef enum {
    STORE_TO_L1,
    STORE_TO_BUFFER,
    STORE_ZERO_ENABLE,
    RELEASE_ABSENT,
    RELEASE_DIRTY,
    RELEASE_BUFFERED
  } single_request_t;

  task automatic reset_after_request(single_request_t request, int unsigned delay);
    logic [33:0] address = address_of(fresh_tag(), 6'(random32()), 1'(random32()));
    string       name;

    // Line state. The entry of a buffered line stays open until the release,
    // because a single entry does not exceed the drain level of 2 that the
    // test sets.
    if (request == STORE_TO_L1 || request == RELEASE_DIRTY) begin
      load(address);
      wait_idle(20);
    end
    if (request == RELEASE_DIRTY || request == RELEASE_BUFFERED) begin
      store(address, partial_enables());
      wait_idle(20);
    end

    case (request)
      STORE_TO_L1: begin
        name = "a store to L1";
        store(address, partial_enables());
      end
      STORE_TO_BUFFER: begin
        name = "a store to the buffer";
        store(address, partial_enables());
      end
      STORE_ZERO_ENABLE: begin
        name = "a zero-enable store";
        store(address, '0);
      end
      RELEASE_ABSENT: begin
        name = "a release of an absent line";
        release_line(address);
      end
      RELEASE_DIRTY: begin
        name = "a release of a dirty line";
        release_line(address);
      end
      RELEASE_BUFFERED: begin
        name = "a release of a buffered line";
        release_line(address);
      end
    endcase
    reset_after_taken($sformatf("counters after a core reset %0d edges after %s was taken", delay, name), delay);
  endtask

  task automatic test_reset_core();
    logic [5:0]  set_reused = 6'd21;
    logic [20:0] old_tags [4];
    logic [20:0] new_tags [4];
    int unsigned buffered;
    int unsigned beats;
    int unsigned hits_before;
    int unsigned misses_before;
    int unsigned hits_after;
    int unsigned misses_after;
    int unsigned unused;
    logic [20:0] newest [64];
    cycle_limit = 40000;
    choose_pool();
    set_drain_level(2);

    // Every set has a fill outstanding at one of several short core resets
    for (int first_set = 0; first_set < 64; first_set += MISS_QUEUE_DEPTH) begin
      fill_hold = 1;
      for (int set = first_set; set < first_set + MISS_QUEUE_DEPTH && set < 64; set++)
        load(address_of(fresh_tag(), 6'(set), 1'(set)));
      wait_queue();
      cycles(8);
      core_reset_pulse();
      fill_hold = 0;
    end

    // Every way of one set holds dirty bytes in half 1
    for (int i = 0; i < 4; i++) begin
      old_tags[i] = fresh_tag();
      preload(old_tags[i], set_reused);
    end
    wait_idle();
    for (int i = 0; i < 4; i++)
      store(address_of(old_tags[i], set_reused, 1), partial_enables());
    wait_idle();

    // Core reset in mid-traffic
    traffic_on = 1;
    fork
      random_traffic(100000);
      l2_weather();
      begin
        cycles(700);
        core_reset_in_traffic();
      end
    join
    wait_queue();
    l2_fast();
    wait_idle();

    // The core copy of DRAIN_LEVEL is the register's, not the reset value
    apb_expect(REG_DRAIN_LEVEL, 32'd2, "DRAIN_LEVEL after a core reset");
    for (int i = 0; i < 4; i++)
      store(address_of(fresh_tag(), 6'(24 + i), 1'(i)), partial_enables());
    wait_idle();
    buffered_entries(buffered);
    if (buffered != 2)
      fail($sformatf("buffer settles at %0d entries after a core reset, DRAIN_LEVEL is 2", buffered));

    // L2: the same ways allocated again, half 0 dirty, half 1 never filled
    for (int i = 0; i < 4; i++) begin
      new_tags[i] = fresh_tag();
      load(address_of(new_tags[i], set_reused, 0));
    end
    wait_idle();
    for (int i = 0; i < 4; i++)
      store(address_of(new_tags[i], set_reused, 0), partial_enables());
    for (int i = 0; i < 4; i++)
      release_line(address_of(new_tags[i], set_reused, 0));
    wait_idle();
    for (int i = 0; i < 4; i++)
      check_line_in_l2({new_tags[i], set_reused}, "L2: release of a reallocated way after a core reset");

    // Sets that no load used since the reset are empty
    sweep_sets("after the core reset");
    beats = beats_accepted;
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < 4; way++)
        release_line(address_of(sweep_tags[set][way], 6'(set), 1'(way)));
    wait_idle();
    if (beats_accepted != beats)
      fail($sformatf("releases of 256 clean lines after a core reset drained %0d beats", beats_accepted - beats));

    // The most recently used line of a set is never the victim, whether it
    // was last hit or last filled
    read_counters(hits_before, misses_before, unused, unused, unused);
    for (int set = 0; set < 64; set++)
      load(address_of(sweep_tags[set][set % 4], 6'(set), 0));
    for (int set = 0; set < 64; set++) begin
      newest[set] = fresh_tag();
      load(address_of(newest[set], 6'(set), 1));
    end
    wait_idle();
    for (int set = 0; set < 64; set++)
      load(address_of(sweep_tags[set][set % 4], 6'(set), 0));
    for (int set = 0; set < 64; set++)
      load(address_of(fresh_tag(), 6'(set), 0));
    wait_idle();
    for (int set = 0; set < 64; set++)
      load(address_of(newest[set], 6'(set), 1));
    wait_idle();
    read_counters(hits_after, misses_after, unused, unused, unused);
    if (hits_after - hits_before != 192 || misses_after - misses_before != 128)
      fail($sformatf("misses behind the most recent line of every set gave %0d hits and %0d misses, expected 192 and 128",
                     hits_after - hits_before, misses_after - misses_before));

    // A line stays dirty through later hits, and its release moves the bytes
    sweep_stores();
    for (int set = 0; set < 64; set++)
      load(address_of(sweep_tags[set][set % 4], 6'(set), 0));
    for (int set = 0; set < 64; set++)
      release_line(address_of(sweep_tags[set][set % 4], 6'(set), 1));
    wait_idle();
    for (int set = 0; set < 64; set++)
      check_line_in_l2({sweep_tags[set][set % 4], 6'(set)}, "release of a stored line after a core reset");

    // A core reset that falls in any of the eight cycles after a load is
    // taken, a miss or a hit, leaves every counter at zero
    for (int unsigned delay = 0; delay < 8; delay++) begin
      reset_after_load(0, delay);
      reset_after_load(1, delay);
    end

    // The same from the taking of a store or a release to one edge past its
    // last event. That event is set two edges after the taking for a store or
    // a release that completes at P2, nine for the release of a dirty line,
    // whose migration ends with FINAL, and ten for the fourth beat of the
    // drain that the release of a buffered line starts.
    for (int unsigned delay = 0; delay < 4; delay++) begin
      reset_after_request(STORE_TO_L1, delay);
      reset_after_request(STORE_TO_BUFFER, delay);
      reset_after_request(STORE_ZERO_ENABLE, delay);
      reset_after_request(RELEASE_ABSENT, delay);
    end
    for (int unsigned delay = 0; delay < 11; delay++)
      reset_after_request(RELEASE_DIRTY, delay);
    for (int unsigned delay = 0; delay < 12; delay++)
      reset_after_request(RELEASE_BUFFERED, delay);
  endtask

  // --------------------------------------------------------------------------
  // reset_apb: presetn alone in mid-traffic
  // --------------------------------------------------------------------------
  // The access is set up while presetn is low, so its first cycle is the
  // first cycle after the reset.
  task automatic apb_reset_in_traffic(bit write_first);
    logic [31:0] data;
    bit          error;
    int unsigned waited = 0;

    while (apb_commands.size() > 0 || apb_phase != 0)
      @(posedge pclk);
    apb_direct = 1;
    @(posedge pclk);
    #2.9;
    presetn = 0;
    pclk_cycles(4);
    #3.1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write_first;
    apb_paddr   = REG_DRAIN_LEVEL;
    apb_pwdata  = 32'd2;
    #1.5;
    presetn = 1;
    @(posedge pclk);
    apb_penable <= #(APB_DELAY) 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < APB_WAIT_LIMIT);
    if (!apb_pready) begin
      fail("APB access in the first cycle after presetn never completed");
      end_run();
    end
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= #(APB_DELAY) 0;
    apb_penable <= #(APB_DELAY) 0;
    apb_direct = 0;

    if (error)
      fail("APB access in the first cycle after presetn completed with pslverr");
    if (write_first)
      apb_expect(REG_DRAIN_LEVEL, 32'd2, "DRAIN_LEVEL written in the first cycle after presetn");
    else if (data != 32'd4)
      fail($sformatf("DRAIN_LEVEL read in the first cycle after presetn gave %h, expected 4", data));
    apb_expect(REG_CONFIG, {24'd0, 4'(MISS_QUEUE_DEPTH), 4'(wcb_entries)}, "CONFIG after presetn");
  endtask

  task automatic test_reset_apb();
    int unsigned buffered;
    cycle_limit = 16000;
    choose_pool();
    set_drain_level(1);

    // First pulse: the register and the core copy return to 4
    traffic_on = 1;
    fork
      random_traffic(100000);
      l2_weather();
      begin
        cycles(500);
        apb_reset_in_traffic(0);
        cycles(300);
        traffic_on = 0;
      end
    join
    wait_queue();
    l2_fast();
    wait_idle();
    check_counters("counters after presetn");
    buffered_entries(buffered);
    if (buffered > 4)
      fail($sformatf("buffer holds %0d entries after presetn, DRAIN_LEVEL is 4", buffered));
    for (int i = 0; i < 6; i++)
      store(address_of(fresh_tag(), 6'(24 + i), 1'(i)), partial_enables());
    wait_idle();
    buffered_entries(buffered);
    if (buffered != 4)
      fail($sformatf("buffer settles at %0d entries after presetn, expected the reset level 4", buffered));

    // Second pulse: a write in the first cycle reaches the core
    traffic_on = 1;
    fork
      random_traffic(100000);
      l2_weather();
      begin
        cycles(300);
        apb_reset_in_traffic(1);
        cycles(200);
        traffic_on = 0;
      end
    join
    wait_queue();
    l2_fast();
    wait_idle();
    buffered_entries(buffered);
    if (buffered > 2)
      fail($sformatf("buffer holds %0d entries, DRAIN_LEVEL written to 2", buffered));

    // Releases at the end of the traffic may have drained it below the level
    for (int i = 0; i < 4; i++)
      store(address_of(fresh_tag(), 6'(24 + i), 1'(i)), partial_enables());
    wait_idle();
    buffered_entries(buffered);
    if (buffered != 2)
      fail($sformatf("buffer settles at %0d entries, DRAIN_LEVEL written to 2", buffered));
    check_counters("counters after the second presetn");

    // Third pulse while a counter read waits for its handshake
    fork
      begin
        logic [31:0] dropped_data;
        bit          dropped_error;
        apb_read(REG_LOAD_HITS, dropped_data, dropped_error);
      end
      begin
        pclk_cycles(3);
        #2.9;
        presetn = 0;
        pclk_cycles(3);
        #2.9;
        presetn = 1;
      end
    join
    check_counters("counters after presetn in a counter read");
    expect_status(2, 0, "STATUS after presetn in a counter read");
    apb_expect(REG_DRAIN_LEVEL, 32'd4, "DRAIN_LEVEL after presetn in a counter read");

    // Fourth pulse between two pclk edges, in the first access cycle of a
    // STATUS read. The master does not see it, so the block must restart
    // the access once its synchronizer releases.
    while (apb_commands.size() > 0 || apb_phase != 0)
      @(posedge pclk);
    fork
      expect_status(2, 0, "STATUS read over a presetn pulse between two edges");
      begin
        wait (apb_phase == 2);
        #2.9;
        presetn = 0;
        #2.0;
        presetn = 1;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // buffer_full: full buffer with the write channel held off (L1), full
  // miss queue
  // --------------------------------------------------------------------------
  task automatic test_buffer_full();
    logic [5:0]  set_dirty = 6'd3;
    logic [20:0] dirty_tags [4];
    logic [20:0] fetched_tag;
    int unsigned fills_before;
    int unsigned reads_before;
    cycle_limit = 14000;

    // Dirty lines to release and evict while the buffer is full
    for (int i = 0; i < 4; i++) begin
      dirty_tags[i] = fresh_tag();
      preload(dirty_tags[i], set_dirty);
    end
    wait_idle();
    for (int i = 0; i < 4; i++)
      store(address_of(dirty_tags[i], set_dirty, 1'(i)), partial_enables());
    wait_idle();

    // Store misses fill the buffer behind a held write channel
    wr_hold = 1;
    for (int i = 0; i < wcb_entries; i++)
      store(address_of(fresh_tag(), 6'(10 + i % 4), 1'(i)), chance(50) ? FULL : partial_enables());
    wait_queue();
    cycles(40);
    expect_status(wcb_entries, 0, "L1: buffer full behind a held write channel");

    // L1: a release, a store miss and a dirty eviction arrive at a full buffer
    fill_delay_min = 10;
    fill_delay_max = 30;
    fills_before   = fills_accepted;
    load(address_of(fresh_tag(), 6'd5, 0));
    load(address_of(fresh_tag(), 6'd6, 1));
    release_line(address_of(dirty_tags[0], set_dirty, 0));
    store(address_of(fresh_tag(), 6'd7, 0), partial_enables());
    load(address_of(fresh_tag(), set_dirty, 0));
    store(address_of(dirty_tags[1], set_dirty, 1), FULL);
    load(address_of(dirty_tags[2], set_dirty, 0));
    cycles(400);
    if (fills_accepted != fills_before + 2)
      fail($sformatf("L1: %0d fills taken while the write channel is held, expected 2", fills_accepted - fills_before));
    expect_status(wcb_entries, 0, "L1: buffer still full");
    wr_hold = 0;
    wait_idle();
    check_line_in_l2({dirty_tags[0], set_dirty}, "L1: release that waited for a free entry");

    // Full miss queue: the seventh primary miss waits
    reads_before = reads_accepted;
    fill_hold    = 1;
    for (int i = 0; i < MISS_QUEUE_DEPTH + 1; i++)
      load(address_of(fresh_tag(), 6'(16 + i), 1'(i)));
    cycles(80);
    if (reads_accepted != reads_before + MISS_QUEUE_DEPTH)
      fail($sformatf("%0d reads with the miss queue full, expected %0d", reads_accepted - reads_before, MISS_QUEUE_DEPTH));
    expect_misses_in_use(MISS_QUEUE_DEPTH, "full miss queue");
    fill_order        = FILL_NEWEST;
    fill_hold         = 0;
    wait_idle();
    if (reads_accepted != reads_before + MISS_QUEUE_DEPTH + 1)
      fail("the waiting miss issued no read");

    // Secondary entries share one read. The primary sits in each position of
    // the miss queue, with the entries before it freed again, and a store to
    // the half waits for the fill (O3).
    l2_fast();
    for (int position = 0; position < MISS_QUEUE_DEPTH; position++) begin
      fills_before = fills_accepted;
      fill_hold    = 1;
      for (int i = 0; i < position; i++)
        load(address_of(fresh_tag(), 6'(56 + i), 0));
      fetched_tag = fresh_tag();
      load(address_of(fetched_tag, 6'd62, 1));
      wait_queue();
      cycles(20);
      fill_order = FILL_OLDEST;
      fill_quota = fills_started + position;
      fill_hold  = 0;
      wait_until(fills_accepted, fills_before + position, "fills ahead of the primary");
      reads_before = reads_accepted;
      load(address_of(fetched_tag, 6'd62, 1), partial_enables());
      store(address_of(fetched_tag, 6'd62, 1), partial_enables());
      load(address_of(fetched_tag, 6'd62, 1));
      cycles(40);
      if (reads_accepted != reads_before)
        fail($sformatf("a load on a half being fetched issued a read, primary in position %0d", position));
      expect_misses_in_use(2, $sformatf("two loads waiting on one fill, primary in position %0d", position));
      fill_quota = 32'hFFFF_FFFF;
      wait_idle();
    end
    l2_fast();

    // Held write channel once more, with random traffic
    choose_pool();
    random_phase(400);
  endtask

  // --------------------------------------------------------------------------
  // misses: L4, O5, O3, O4, and a miss in half 0 with a hit in half 1
  // --------------------------------------------------------------------------
  task automatic test_misses();
    logic [20:0] tags [6];
    logic [20:0] tag;
    logic [63:0] enables;
    int unsigned hits_before;
    int unsigned misses_before;
    int unsigned hits_after;
    int unsigned misses_after;
    int unsigned unused;
    int unsigned fills_before;
    cycle_limit = 14000;

    // L4: back-to-back misses to an empty set take different ways
    for (int i = 0; i < 4; i++) begin
      tags[i] = fresh_tag();
      load(address_of(tags[i], 6'd9, 0));
    end
    wait_idle();
    read_counters(hits_before, misses_before, unused, unused, unused);
    for (int i = 0; i < 4; i++)
      load(address_of(tags[i], 6'd9, 0));
    wait_idle();
    read_counters(hits_after, misses_after, unused, unused, unused);
    if (hits_after != hits_before + 4 || misses_after != misses_before)
      fail($sformatf("L4: four lines of one set gave %0d hits and %0d misses on the second pass",
                     hits_after - hits_before, misses_after - misses_before));

    // O5: six misses to one set with a slow L2
    fill_delay_min = 120;
    fill_delay_max = 200;
    for (int i = 0; i < 6; i++) begin
      tags[i] = fresh_tag();
      load(address_of(tags[i], 6'd11, 1'(i)));
    end
    load(address_of(fresh_tag(), 6'd12, 0));
    wait_idle();
    l2_fast();
    for (int i = 0; i < 6; i++)
      preload(tags[i], 6'd11);
    wait_idle();

    // O3: load miss, store to the same bytes, load
    fill_delay_min = 60;
    fill_delay_max = 80;
    tag     = fresh_tag();
    enables = partial_enables();
    load(address_of(tag, 6'd12, 0), enables);
    load(address_of(tag, 6'd12, 0));
    store(address_of(tag, 6'd12, 0), enables);
    store(address_of(tag, 6'd12, 1), partial_enables());
    load(address_of(tag, 6'd12, 0), enables);
    load(address_of(tag, 6'd12, 1));
    wait_idle();
    l2_fast();

    // O4: one entry holds bytes of both halves of an absent line, and both
    // halves are read. The first fill must not let the entry drain.
    tag = fresh_tag();
    store(address_of(tag, 6'd13, 0), partial_enables());
    store(address_of(tag, 6'd13, 1), partial_enables());
    fill_hold = 1;
    load(address_of(tag, 6'd13, 0));
    load(address_of(tag, 6'd13, 1));
    release_line(address_of(tag, 6'd13, 0));
    for (int i = 0; i < 5; i++)
      store(address_of(fresh_tag(), 6'(14 + i % 2), 1'(i)), FULL);
    wait_until(reads_outstanding, 2, "O4: reads of both halves");
    cycles(80);
    fills_before      = fills_accepted;
    fill_order        = FILL_NEWEST;
    fill_quota        = fills_started + 1;
    fill_hold         = 0;
    wait_until(fills_accepted, fills_before + 1, "O4: first fill");
    cycles(120);
    fill_quota = 32'hFFFF_FFFF;
    wait_idle();
    check_line_in_l2({tag, 6'd13}, "O4: released entry after both fills");
    l2_fast();

    // A miss in half 0 and then a hit in half 1; the hit may answer first
    tag = fresh_tag();
    load(address_of(tag, 6'd15, 1));
    wait_idle();
    fill_delay_min = 50;
    fill_delay_max = 60;
    load(address_of(tag, 6'd15, 0));
    load(address_of(tag, 6'd15, 1));
    wait_idle();
    l2_fast();

    choose_pool();
    random_phase(300);
  endtask

  // --------------------------------------------------------------------------
  // ordering: O1, O2, L3, reserved op, zero enables, release of an absent line
  // --------------------------------------------------------------------------
  task automatic test_ordering();
    logic [20:0] tags [5];
    logic [20:0] tag;
    logic [63:0] enables;
    int unsigned word;
    int unsigned buffered;
    int unsigned buffered_after;
    int unsigned latency;
    int unsigned reads_before;
    int unsigned hits_before;
    int unsigned misses_before;
    int unsigned stores_before;
    int unsigned hits_after;
    int unsigned misses_after;
    int unsigned stores_after;
    int unsigned unused;
    cycle_limit = 14000;

    // Release of a line whose bytes are only in the buffer, below DRAIN_LEVEL 4
    tag = fresh_tag();
    store(address_of(tag, 6'd17, 1), partial_enables());
    wait_idle();
    cycles(60);
    expect_status(1, 0, "one entry below DRAIN_LEVEL stays");
    release_line(address_of(tag, 6'd17, 0));
    wait_idle();
    check_line_in_l2({tag, 6'd17}, "release of an absent line at DRAIN_LEVEL 4");
    expect_status(0, 0, "released entry drained");

    // Present lines for the hit cases
    for (int i = 0; i < 4; i++) begin
      tags[i] = fresh_tag();
      preload(tags[i], 6'd18);
    end
    wait_idle();

    // O1: partial store, then a load of the same bytes in the next cycle
    for (int i = 0; i < 4; i++) begin
      enables = partial_enables();
      store(address_of(tags[i], 6'd18, 1'(i)), enables);
      load(address_of(tags[i], 6'd18, 1'(i)), enables);
    end

    // O1: back-to-back partial stores to one word
    for (int i = 0; i < 4; i++) begin
      word = random_below(8);
      store(address_of(tags[i], 6'd18, 1'(~i)), 64'h03 << (8 * word));
      store(address_of(tags[i], 6'd18, 1'(~i)), 64'h06 << (8 * word));
      store(address_of(tags[i], 6'd18, 1'(~i)), 64'hF0 << (8 * word));
      load(address_of(tags[i], 6'd18, 1'(~i)), 64'hFF << (8 * word));
    end

    // O1 on an absent line: the bytes go to the buffer and the fill merges them
    tag     = fresh_tag();
    enables = partial_enables();
    store(address_of(tag, 6'd19, 0), enables);
    load(address_of(tag, 6'd19, 0), enables);
    store(address_of(tag, 6'd19, 1), 64'h0F);
    store(address_of(tag, 6'd19, 1), 64'h3C);
    load(address_of(tag, 6'd19, 1), 64'hFF);
    wait_idle();

    // O2: a store hit, then a miss in the next cycle that can only evict
    // that line, because the other three ways wait for fills
    for (int round = 0; round < 2; round++) begin
      logic [5:0] set;
      set     = 6'(20 + round);
      tags[4] = fresh_tag();
      preload(tags[4], set);
      wait_idle();
      fill_delay_min = 150;
      fill_delay_max = 160;
      for (int i = 0; i < 3; i++)
        load(address_of(fresh_tag(), set, 0));
      store(address_of(tags[4], set, 0), (round == 0) ? FULL : partial_enables());
      load(address_of(fresh_tag(), set, 1));
      wait_idle();
      l2_fast();
      load(address_of(tags[4], set, 0));
      wait_idle();
    end

    // O2: a release right behind a store
    store(address_of(tags[1], 6'd18, 1), partial_enables());
    release_line(address_of(tags[1], 6'd18, 0));
    store(address_of(tags[2], 6'd18, 0), FULL);
    release_line(address_of(tags[2], 6'd18, 1));
    wait_idle();
    check_line_in_l2({tags[1], 6'd18}, "O2: release right behind a partial store");
    check_line_in_l2({tags[2], 6'd18}, "O2: release right behind a full-width store");

    // L3: full-width store to the invalid half of a present line, then load
    tag = fresh_tag();
    load(address_of(tag, 6'd22, 0));
    wait_idle();
    store(address_of(tag, 6'd22, 1), FULL);
    load(address_of(tag, 6'd22, 1));
    wait_idle();
    load(address_of(tag, 6'd22, 1));
    store(address_of(tag, 6'd22, 0), FULL);
    load(address_of(tag, 6'd22, 0));
    wait_idle();

    // Reserved op 3 to a present line and to an absent one
    l1d_requests::reserved(address_of(tags[3], 6'd18, 0), FULL);
    l1d_requests::reserved(address_of(fresh_tag(), 6'd23, 1), FULL);
    l1d_requests::reserved(address_of(tags[3], 6'd18, 1), random_bits64());
    load(address_of(tags[3], 6'd18, 0));
    load(address_of(tags[3], 6'd18, 1));
    wait_idle();

    // Zero enables: the load answers at hit latency without an L2 read, the
    // store takes no entry
    tag = fresh_tag();
    buffered_entries(buffered);
    read_counters(hits_before, misses_before, stores_before, unused, unused);
    reads_before = reads_accepted;
    measure_latency(address_of(tag, 6'd23, 0), '0, latency);
    if (latency != HIT_LATENCY)
      fail($sformatf("zero-enable load answered after %0d cycles, hit latency is %0d", latency, HIT_LATENCY));
    store(address_of(tag, 6'd23, 1), '0);
    store(address_of(tags[3], 6'd18, 1), '0);
    wait_idle();
    if (reads_accepted != reads_before)
      fail("zero-enable load read the L2");
    read_counters(hits_after, misses_after, stores_after, unused, unused);
    if (hits_after != hits_before + 1 || misses_after != misses_before || stores_after != stores_before + 2)
      fail($sformatf("zero enables counted as %0d hits, %0d misses, %0d stores", hits_after - hits_before,
                     misses_after - misses_before, stores_after - stores_before));
    buffered_entries(buffered_after);
    if (buffered_after != buffered)
      fail("zero-enable store changed the buffer");
  endtask

  // --------------------------------------------------------------------------
  // drains: store misses mixed with drains (B2), merges beside drains (O6)
  // --------------------------------------------------------------------------
  task automatic test_drains();
    logic [20:0] tags [6];
    logic [5:0]  sets [6];
    logic [26:0] order [24];
    logic [26:0] dirty [6];
    logic [26:0] draining;
    logic [20:0] tag;
    int unsigned first;
    cycle_limit = 14000;

    // Store misses to new lines and releases of dirty lines make one entry
    // each, and entries drain oldest first, also when freed slots are taken
    // again
    for (int i = 0; i < 6; i++) begin
      dirty[i] = {fresh_tag(), 6'(50 + i)};
      preload(dirty[i][26:6], dirty[i][5:0]);
      store(address_of(dirty[i][26:6], dirty[i][5:0], 1'(i)), partial_enables());
    end
    wait_idle();
    set_drain_level(3);
    first = drained_lines.size();
    for (int i = 0; i < 24; i++) begin
      if (i % 4 == 3) begin
        order[i] = dirty[i / 4];
        release_line(address_of(order[i][26:6], order[i][5:0], 0), chance(25) ? random_range(1, 12) : 0);
      end else begin
        order[i] = {fresh_tag(), 6'(33 + i % 16)};
        store(address_of(order[i][26:6], order[i][5:0], 1'(i)), partial_enables(), chance(25) ? random_range(1, 12) : 0);
      end
      if (i % 6 == 5)
        wr_ready_percent = random_range(20, 100);
    end
    wait_idle();
    wr_ready_percent = 100;
    set_drain_level(0);
    wait_idle();
    if (drained_lines.size() - first != 24)
      fail($sformatf("24 buffered lines gave %0d drains", drained_lines.size() - first));
    else
      for (int i = 0; i < 24; i++)
        if (drained_lines[first + i] != order[i])
          fail($sformatf("drain %0d is of line %h, the oldest entry is line %h", i, drained_lines[first + i], order[i]));

    // I4 and I5: a load miss follows a store miss to the same line after 0 to
    // 8 cycles, so the read issue meets the start of the drain in every
    // relative cycle, as in the pipeline model's counterexample
    set_drain_level(0);
    for (int i = 0; i < 18; i++) begin
      tag              = fresh_tag();
      wr_ready_percent = (i < 9) ? 100 : 15;
      store(address_of(tag, 6'(40 + i % 8), 1'(i)), partial_enables());
      load(address_of(tag, 6'(40 + i % 8), 1'(i / 2)), FULL, i % 9);
      wait_idle(20);
    end
    wr_ready_percent = 100;

    for (int i = 0; i < 6; i++) begin
      tags[i] = fresh_tag();
      sets[i] = 6'(24 + i);
    end
    preload(tags[5], sets[5]);
    load(address_of(tags[4], sets[4], 0));
    wait_idle();

    // B2: store misses and drains share the buffer port
    for (int i = 0; i < 160; i++) begin
      int unsigned pick;
      pick = random_below(6);
      if (i % 40 == 0)
        wr_ready_percent = random_range(30, 100);
      case (random_below(8))
        0:       load(address_of(tags[pick], sets[pick], 1'(random32())));
        1:       store(address_of(fresh_tag(), 6'(random32()), 1'(random32())), partial_enables());
        2:       store(address_of(tags[pick], sets[pick], 1'(random32())), FULL);
        default: store(address_of(tags[pick], sets[pick], 1'(random32())), partial_enables(), random_below(3));
      endcase
    end
    wait_queue();
    wr_ready_percent = 100;

    // O6: back-to-back partial stores to one line while its entries drain
    for (int i = 0; i < 40; i++)
      store(address_of(tags[0], sets[0], 1'(i / 3)), partial_enables());
    load(address_of(tags[0], sets[0], 0));
    load(address_of(tags[0], sets[0], 1));
    wait_idle();

    // O6: a store to the line whose entry has just started draining takes a
    // new entry. The buffer is kept full, so the draining entry passes
    // through every slot in turn.
    set_drain_level(wcb_entries - 1);
    wr_ready_percent = 30;
    for (int i = 0; i <= wcb_entries; i++)
      store(address_of(fresh_tag(), 6'(i), 0), partial_enables());
    draining = '1;
    for (int i = 0; i < 2 * wcb_entries; i++) begin
      int unsigned waited = 0;
      while (!(l2_wr_valid && l2_wr_addr[1:0] == 2'd0 && l2_wr_addr[28:2] != draining) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 2000) begin
        fail("O6: no drain started with the buffer full");
        break;
      end
      draining = l2_wr_addr[28:2];
      store({draining, 1'(i), 6'd0}, chance(50) ? FULL : partial_enables());
    end
    wr_ready_percent = 100;
    set_drain_level(0);
    wait_idle();

    // The same at level 3 with a slow write channel
    set_drain_level(3);
    wr_ready_percent = 40;
    for (int i = 0; i < 60; i++) begin
      int unsigned pick;
      pick = random_below(6);
      if (chance(20))
        load(address_of(tags[pick], sets[pick], 1'(random32())));
      else
        store(address_of(tags[pick], sets[pick], 1'(random32())), chance(30) ? FULL : partial_enables());
    end
    wait_idle();
    wr_ready_percent = 100;

    // A dirty victim that finds a free entry starts no drain: with the
    // buffer below the drain level, no wait and no mark, its entry stays
    set_drain_level(0);
    wait_idle();
    set_drain_level(wcb_entries - 1);
    tag = fresh_tag();
    preload(tag, 6'd60);
    store(address_of(tag, 6'd60, 0), FULL);
    wait_idle();
    first = drained_lines.size();
    for (int i = 0; i < 4; i++)
      load(address_of(fresh_tag(), 6'd60, 0));
    wait_idle(200);
    if (drained_lines.size() != first)
      fail($sformatf("a migration into a free entry below the drain level drained %0d lines", drained_lines.size() - first));
    expect_status(1, 0, "migration into a free entry below the drain level");
    set_drain_level(0);
    wait_idle();
    check_line_in_l2({tag, 6'd60}, "migrated line after its drain");
    set_drain_level(4);
  endtask

  // --------------------------------------------------------------------------
  // model_cases: counterexamples of the protocol models
  // --------------------------------------------------------------------------
  // After the first fill of a line whose entry a release has marked, no read
  // of that line is offered until the entry's last beat is accepted
  task automatic watch_marked_line(logic [26:0] line);
    bit          filled     = 0;
    bit          read_taken = 0;
    bit          drained    = 0;
    logic [2:0]  read_id    = '0;
    int unsigned waited     = 0;
    while (!drained && waited < RESPONSE_WAIT) begin
      @(posedge clk);
      waited++;
      if (filled && l2_req_valid && l2_req_addr[27:1] == line)
        fail($sformatf("read of line %h offered before its released entry drained", line));
      if (read_taken && l2_fill_valid && l2_fill_ready && l2_fill_id == read_id)
        filled = 1;
      if (!read_taken && l2_req_valid && l2_req_ready && l2_req_addr[27:1] == line) begin
        read_taken = 1;
        read_id    = l2_req_id;
      end
      drained = l2_wr_valid && l2_wr_ready && l2_wr_addr[28:2] == line && l2_wr_addr[1:0] == 2'd3;
    end
    if (!drained)
      fail($sformatf("released entry of line %h never drained", line));
  endtask

  // From the release of a line to the last beat of its entry, no read of the
  // line may be offered, and the cycles with l2_wr_ready high are counted
  // against a bound. The count starts once the release has passed P1 and P2,
  // the mark has reached the buffer, the entry has started and its first row
  // is queued.
  localparam int DRAIN_STARTUP = 8;
  localparam int HOLD_MINIMUM  = 40;

  bit released_drained = 0;

  task automatic watch_released_drain(logic [26:0] line, int unsigned bound);
    int unsigned elapsed      = 0;
    int unsigned ready_cycles = 0;
    int unsigned beats        = 0;
    bit          read_seen    = 0;
    released_drained = 0;
    do
      @(posedge clk);
    while (!(lsu_req_valid && lsu_req_ready && lsu_req_op == OP_RELEASE && lsu_req_addr[33:7] == line));
    while (!released_drained) begin
      @(posedge clk);
      elapsed++;
      if (l2_req_valid && l2_req_addr[27:1] == line && !read_seen) begin
        read_seen = 1;
        fail($sformatf("read of half %h offered %0d cycles after the release of its line, before its entry drained",
                       l2_req_addr, elapsed));
      end
      if (elapsed > DRAIN_STARTUP && l2_wr_ready)
        ready_cycles++;
      if (l2_wr_valid && l2_wr_ready) begin
        beats++;
        released_drained = l2_wr_addr[28:2] == line && l2_wr_addr[1:0] == 2'd3;
      end
      if (!released_drained && ready_cycles > bound) begin
        fail($sformatf("released line %h not in the L2 after %0d cycles with l2_wr_ready high, bound %0d",
                       line, ready_cycles, bound));
        released_drained = 1;
      end
    end
    note($sformatf("released line %h drained %0d cycles after its release, %0d ready cycles and %0d beats, bound %0d",
                   line, elapsed, ready_cycles, beats, bound));
  endtask

  task automatic test_model_cases();
    logic [20:0] tag;
    logic [20:0] other;
    cycle_limit = 12000;

    // A release mark is never held off by reads issued after it: store to an
    // absent line, load of its other half, release; then the line is evicted
    // and read again while the write channel is held
    set_drain_level(0);
    for (int round = 0; round < 2; round++) begin
      fill_delay_min = 20;
      fill_delay_max = 20;
      tag            = fresh_tag();
      fork
        watch_marked_line({tag, 6'd5});
        begin
          store(address_of(tag, 6'd5, 0), partial_enables());
          load(address_of(tag, 6'd5, 1));
          release_line(address_of(tag, 6'd5, 0));
          wait_queue();
          wr_hold = 1;
          for (int i = 0; i < 4; i++)
            load(address_of(fresh_tag(), 6'd5, 1'(i)));
          load(address_of(tag, 6'd5, 1));
          cycles(30);
          wr_hold = 0;
        end
      join
      wait_idle();
      check_line_in_l2({tag, 6'd5}, "released line after eviction and reload");
    end

    // Read issue and drain start of one line in the same cycle: the fill of
    // the first half returns 0 to 6 cycles after its read
    set_drain_level(1);
    for (int delay = 0; delay <= 6; delay++) begin
      fill_delay_min = delay;
      fill_delay_max = delay;
      tag            = fresh_tag();
      other          = fresh_tag();
      store(address_of(tag, 6'd6, 0), partial_enables());
      load(address_of(tag, 6'd6, 0));
      store(address_of(other, 6'd7, 0), partial_enables());
      load(address_of(tag, 6'd6, 1));
      wait_idle(20);
      release_line(address_of(other, 6'd7, 0));
      wait_idle(20);
    end

    // The pin lasts until the fill has merged: store, load and release of an
    // absent line with the fill in the next cycles, once with P3 busy
    set_drain_level(4);
    for (int round = 0; round < 8; round++) begin
      fill_delay_min = round % 4;
      fill_delay_max = round % 4;
      tag            = fresh_tag();
      store(address_of(tag, 6'd8, 0), partial_enables());
      if (round >= 4)
        store(address_of(fresh_tag(), 6'd9, 1), partial_enables());
      load(address_of(tag, 6'd8, 0));
      release_line(address_of(tag, 6'd8, 0));
      wait_idle(20);
      load(address_of(tag, 6'd8, 0));
      wait_idle(20);
      check_line_in_l2({tag, 6'd8}, "released line with its fill merged");
    end

    // Release mark liveness: the line is clean and present when it is
    // released, behind older entries that the drain level holds. The LSU
    // then keeps evicting and reloading both halves, with a store miss in
    // every round, while l2_wr_ready stays low for long stretches. The slow
    // fills keep a read of the line outstanding most of the time, which
    // starves the entry if such reads pin it.
    //
    // Bound in ready cycles: 4 * (WCB_ENTRIES + 1). The mark keeps the buffer
    // draining until the entry has drained. No read of the line issues after
    // the mark and pins come only from reads, and nothing stores to the line
    // or migrates into it, so nothing pins or locks the entry. Drains go
    // oldest first, so at most WCB_ENTRIES - 1 older entries, and one younger
    // entry that passes it over once, drain ahead of it. Each beat takes one
    // ready cycle, because the stretches with ready low refill the three-slot
    // beat queue.
    l2_fast();
    fill_delay_min = 150;
    fill_delay_max = 150;
    set_drain_level(wcb_entries - 1);
    for (int i = 0; i < wcb_entries - 2; i++)
      store(address_of(fresh_tag(), 6'(40 + i % 8), 1'(i)), partial_enables());
    tag = fresh_tag();
    store(address_of(tag, 6'd10, 0), partial_enables());
    load(address_of(tag, 6'd10, 1));
    wait_idle();
    expect_status(wcb_entries - 1, 0, "entries held at DRAIN_LEVEL before the release");
    fork
      watch_released_drain({tag, 6'd10}, 4 * (wcb_entries + 1));
      begin
        while (!released_drained) begin
          wr_hold = 1;
          cycles(random_range(HOLD_MINIMUM, 3 * HOLD_MINIMUM));
          wr_hold = 0;
          cycles(random_range(1, 3));
        end
      end
      begin
        int unsigned round = 0;
        release_line(address_of(tag, 6'd10, 0));
        while (!released_drained && round < 60) begin
          while (l1d_requests::queue.size() >= 4)
            @(posedge clk);
          for (int i = 0; i < 4; i++)
            load(address_of(fresh_tag(), 6'd10, 1'(i)));
          store(address_of(fresh_tag(), 6'(48 + round % 8), 1'(round)), partial_enables());
          load(address_of(tag, 6'd10, 1'(round)));
          load(address_of(tag, 6'd10, 1'(round + 1)));
          round++;
        end
      end
    join
    wr_hold = 0;
    wait_idle();
    check_line_in_l2({tag, 6'd10}, "released line after evictions and reloads with the write channel held");
    set_drain_level(4);
    l2_fast();

    // A released entry that is the only one in the buffer, while the LSU
    // stores to its line back to back. The stores wait at P2 until the entry
    // starts draining and then take a new entry, since merges into it would
    // lock it. Bound in ready cycles: the start waits two cycles at most for
    // the P2 claim and one for the candidate register, each of the four row
    // reads waits four cycles for P3 and one for a merging write, and the last
    // beat leaves the queue one cycle after its read.
    set_drain_level(0);
    wait_idle();
    set_drain_level(4);
    tag = fresh_tag();
    store(address_of(tag, 6'd11, 0), partial_enables());
    wait_idle();
    fork
      watch_released_drain({tag, 6'd11}, 3 + 4 * 6 + 1);
      begin
        release_line(address_of(tag, 6'd11, 1));
        for (int i = 0; i < 120; i++)
          store(address_of(tag, 6'd11, 1'(i / 4)), chance(25) ? FULL : partial_enables());
      end
    join
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // registers: APB map and exact counter values
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] values [10];
    logic [11:0] unmapped [6];
    logic [31:0] data;
    bit          error;
    logic [20:0] tag;
    logic [20:0] tag_secondary;
    logic [20:0] tag_buffered;
    int unsigned hits;
    int unsigned misses;
    int unsigned stores;
    int unsigned releases;
    int unsigned beats;
    cycle_limit = 12000;

    // Counters start at zero
    read_counters(hits, misses, stores, releases, beats);
    if (hits != 0 || misses != 0 || stores != 0 || releases != 0 || beats != 0)
      fail("counters not zero after reset");
    expect_status(0, 0, "STATUS after reset");

    // DRAIN_LEVEL holds below WCB_ENTRIES
    values = '{32'd0, 32'd1, 32'd5, 32'd7, 32'(wcb_entries - 1), 32'(wcb_entries), 32'd15, 32'd16,
               32'hFFFF_FFF7, 32'h8000_0003};
    foreach (values[i]) begin
      apb_write_ok(REG_DRAIN_LEVEL, values[i]);
      apb_expect(REG_DRAIN_LEVEL, (values[i] > wcb_entries - 1) ? wcb_entries - 1 : values[i], "DRAIN_LEVEL");
    end
    apb_write_ok(REG_DRAIN_LEVEL | 12'h002, 32'd6);
    apb_expect(REG_DRAIN_LEVEL | 12'h003, 32'd6, "DRAIN_LEVEL with paddr[1:0] set");
    apb_expect(REG_CONFIG | 12'h001, {24'd0, 4'(MISS_QUEUE_DEPTH), 4'(wcb_entries)}, "CONFIG with paddr[1:0] set");

    // Unmapped offsets: error, zero, no effect
    unmapped = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data != 0)
        fail($sformatf("unmapped read of %h gave pslverr %0d prdata %h", unmapped[i], error, data));
      apb_write(unmapped[i], 32'h0000_0002, error);
      if (!error)
        fail($sformatf("unmapped write of %h completed without pslverr", unmapped[i]));
    end
    apb_expect(REG_DRAIN_LEVEL, 32'd6, "DRAIN_LEVEL after unmapped writes");

    // Read-only registers ignore writes
    apb_write_ok(REG_CONFIG, 32'hFFFF_FFFF);
    apb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
    apb_write_ok(REG_LOAD_HITS, 32'h0000_1234);
    apb_write_ok(REG_DRAIN_BEATS, 32'hFFFF_FFFF);
    apb_expect(REG_CONFIG, {24'd0, 4'(MISS_QUEUE_DEPTH), 4'(wcb_entries)}, "CONFIG after a write");
    apb_expect(REG_LOAD_HITS, 32'd0, "LOAD_HITS after a write");
    apb_expect(REG_DRAIN_BEATS, 32'd0, "DRAIN_BEATS after a write");
    expect_status(0, 0, "STATUS after a write");
    set_drain_level(4);

    // A known sequence: 3 hits, 4 misses, 3 stores, 3 releases, 8 beats
    tag = fresh_tag();
    load(address_of(tag, 6'd30, 0));
    wait_idle();
    load(address_of(tag, 6'd30, 0));
    load(address_of(tag, 6'd30, 0), '0);
    load(address_of(fresh_tag(), 6'd31, 1), '0);
    load(address_of(tag, 6'd30, 1), partial_enables());
    wait_idle();
    tag_secondary = fresh_tag();
    fill_hold = 1;
    load(address_of(tag_secondary, 6'd29, 0));
    load(address_of(tag_secondary, 6'd29, 0), partial_enables());
    cycles(40);
    expect_misses_in_use(2, "two loads waiting on one fill");
    fill_hold = 0;
    wait_idle();
    tag_buffered = fresh_tag();
    store(address_of(tag, 6'd30, 0), FULL);
    store(address_of(tag_buffered, 6'd28, 1), partial_enables());
    store(address_of(tag, 6'd30, 1), '0);
    l1d_requests::reserved(address_of(tag, 6'd30, 1), FULL);
    l1d_requests::reserved(address_of(tag_buffered, 6'd28, 0), FULL);
    wait_idle();
    expect_status(1, 0, "one buffered store below DRAIN_LEVEL");
    release_line(address_of(tag, 6'd30, 1));
    release_line(address_of(tag_buffered, 6'd28, 0));
    release_line(address_of(fresh_tag(), 6'd27, 0));
    wait_idle();
    read_counters(hits, misses, stores, releases, beats);
    if (hits != 3 || misses != 4 || stores != 3 || releases != 3 || beats != 8)
      fail($sformatf("counters %0d hits, %0d misses, %0d stores, %0d releases, %0d beats; expected 3, 4, 3, 3, 8",
                     hits, misses, stores, releases, beats));
    expect_status(0, 0, "STATUS after the known sequence");
    apb_write_ok(REG_LOAD_MISSES, 32'd0);
    apb_expect(REG_LOAD_MISSES, 32'd4, "LOAD_MISSES after a write");

    // The buffer drains down to DRAIN_LEVEL and no further
    set_drain_level(2);
    beats = beats_accepted;
    for (int i = 0; i < 5; i++)
      store(address_of(fresh_tag(), 6'(32 + i), 1'(i)), partial_enables());
    wait_idle();
    if (beats_accepted - beats != 12)
      fail($sformatf("five store misses at DRAIN_LEVEL 2 gave %0d beats, expected 12", beats_accepted - beats));
    expect_status(2, 0, "buffer held at DRAIN_LEVEL 2");
    set_drain_level(4);
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained rates, latency and drain bandwidth
  // --------------------------------------------------------------------------
  // B1 and B2 are judged here. Figures, as the goals read them:
  //   load_hit_latency_cycles    edges from the handshake edge of a load hit,
  //                              pipeline otherwise idle, to the edge at which
  //                              lsu_rsp_valid is sampled high with its id
  //   load_hits_per_kcycle       loads taken in a window of 1,000 cycles in
  //                              which a hitting load is offered every cycle
  //   full_stores_per_kcycle     the same for full-width store hits
  //   partial_stores_per_kcycle  the same for partial store hits
  //   drain_beats_per_kcycle     write beats taken from the first to the last
  //                              beat while a full buffer drains, l2_wr_ready
  //                              held high and no other traffic, scaled to
  //                              1,000 cycles: beats * 1000 / (last - first + 1)
  bit          feeding     = 0;
  logic [20:0] work_tags [8];

  task automatic feed(logic [1:0] op, bit full_width);
    int unsigned index = 0;
    while (feeding) begin
      while (l1d_requests::queue.size() < 8) begin
        push(op, address_of(work_tags[index % 8], 6'(40 + index % 8), 1'(index / 8)), random_bits512(),
             full_width ? FULL : partial_enables());
        index++;
      end
      @(posedge clk);
    end
  endtask

  task automatic window_rate(logic [1:0] op, bit full_width, output int unsigned taken);
    int unsigned starved = 0;
    taken   = 0;
    feeding = 1;
    fork
      feed(op, full_width);
      begin
        cycles(60);
        repeat (1000) begin
          @(posedge clk);
          if (!lsu_req_valid)
            starved++;
          if (lsu_req_valid && lsu_req_ready)
            taken++;
        end
        feeding = 0;
      end
    join
    if (starved != 0)
      fail($sformatf("rate window had %0d cycles without a request", starved));
    wait_idle(20);
  endtask

  task automatic test_workload();
    int unsigned latency;
    int unsigned rate;
    int unsigned beats_before;
    int unsigned first = 0;
    int unsigned last  = 0;
    int unsigned beats = 0;
    int unsigned calm  = 0;
    cycle_limit = 12000;

    for (int i = 0; i < 8; i++) begin
      work_tags[i] = fresh_tag();
      preload(work_tags[i], 6'(40 + i));
    end
    wait_idle();

    measure_latency(address_of(work_tags[3], 6'd43, 1), FULL, latency);
    $display("FIGURE load_hit_latency_cycles %0d", latency);
    if (latency != HIT_LATENCY)
      fail($sformatf("B1: load-hit latency %0d cycles, specified %0d", latency, HIT_LATENCY));

    window_rate(OP_LOAD, 1, rate);
    $display("FIGURE load_hits_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("load hits run at %0d per 1000 cycles", rate));
    window_rate(OP_STORE, 1, rate);
    $display("FIGURE full_stores_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("full-width store hits run at %0d per 1000 cycles", rate));
    window_rate(OP_STORE, 0, rate);
    $display("FIGURE partial_stores_per_kcycle %0d", rate);
    if (rate < 500)
      fail($sformatf("partial store hits run at %0d per 1000 cycles", rate));

    // Full buffer behind a held channel, then the channel opens
    wr_hold = 1;
    for (int i = 0; i < wcb_entries; i++)
      store(address_of(fresh_tag(), 6'(48 + i), 1'(i)), chance(50) ? FULL : partial_enables());
    wait_queue();
    set_drain_level(0);
    expect_status(wcb_entries, 0, "buffer full before the drain figure");
    beats_before = beats_accepted;
    wr_hold      = 0;
    while (calm < 40) begin
      @(posedge clk);
      if (l2_wr_valid && l2_wr_ready) begin
        if (beats == 0)
          first = cycle;
        last = cycle;
        beats++;
        calm = 0;
      end else begin
        calm++;
      end
    end
    if (beats != 4 * wcb_entries)
      fail($sformatf("full buffer drained in %0d beats, expected %0d", beats, 4 * wcb_entries));
    rate = (beats == 0) ? 0 : beats * 1000 / (last - first + 1);
    $display("FIGURE drain_beats_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("B2: a full buffer drains at %0d beats per 1000 cycles", rate));
    set_drain_level(4);
  endtask

  // --------------------------------------------------------------------------
  // release_store: a release, then stores to the same line (W6)
  // --------------------------------------------------------------------------
  // Every release of a line with bytes not yet written back opens a watch.
  // The first drain of the line that starts while such bytes are pending
  // carries the released bytes, and none of its beats may carry a byte of a
  // store taken after the release. A byte written only after the release
  // must not be in its mask at all. A byte written on both sides may be, but
  // only with the value it had at the release.
  class release_watch;
    int unsigned   taken;
    logic [1023:0] at_release;
    int unsigned   written [128];
    logic [127:0]  later = '0;
    bit            later_value [128][256];
    bit            judging = 0;
  endclass

  // Last store and last write beat of each byte of a line since the core reset
  class line_record;
    int unsigned  written [128];
    int unsigned  carried [128];
    release_watch watches [$];
  endclass

  bit          release_checks     = 0;
  int unsigned released_drains    = 0;
  int unsigned last_release_cycle = 0;
  int unsigned last_store_cycle   = 0;
  line_record  line_records [bit [26:0]];

  function automatic bit release_pending(line_record record, release_watch watch);
    for (int b = 0; b < 128; b++)
      if (watch.written[b] != 0 && watch.written[b] >= record.carried[b])
        return 1;
    return 0;
  endfunction

  function automatic void judge_beat(logic [28:0] address, logic [255:0] data, logic [31:0] mask);
    logic [26:0]  line;
    logic [1:0]   sector;
    line_record   record;
    release_watch watch;
    logic [31:0]  later_bytes;
    line   = address[28:2];
    sector = address[1:0];
    if (!line_records.exists(line))
      return;
    record = line_records[line];

    // A drain starts: the oldest watch with bytes still pending judges it
    if (sector == 2'd0)
      while (record.watches.size() > 0 && !record.watches[0].judging) begin
        if (release_pending(record, record.watches[0])) begin
          record.watches[0].judging = 1;
          released_drains++;
        end else begin
          void'(record.watches.pop_front());
        end
      end
    watch = null;
    if (record.watches.size() > 0 && record.watches[0].judging)
      watch = record.watches[0];

    later_bytes = '0;
    for (int i = 0; i < 32; i++)
      if (mask[i]) begin
        int unsigned b;
        logic [7:0]  value;
        b     = 32 * sector + i;
        value = data[8*i +: 8];
        if (watch != null && watch.later[b] &&
            (watch.written[b] == 0 || (value != watch.at_release[8*b +: 8] && watch.later_value[b][value])))
          later_bytes[i] = 1'b1;
        record.carried[b] = cycle;
      end
    if (later_bytes != 0)
      fail($sformatf("line %h: sector %0d beat (mask %h) of the drain with the bytes released at cycle %0d carries bytes %h of stores taken after the release",
                     line, sector, mask, watch.taken, later_bytes));

    if (sector == 2'd3 && watch != null) begin
      watch.judging = 0;
      if (!release_pending(record, watch))
        void'(record.watches.pop_front());
    end
  endfunction

  function automatic void track_request(logic [1:0] op, logic [33:0] address, logic [511:0] wdata, logic [63:0] be);
    logic [26:0] line;
    line_record  record;
    line = address[33:7];
    if (!(op == OP_STORE && be != 0) && op != OP_RELEASE)
      return;
    if (!line_records.exists(line))
      line_records[line] = new();
    record = line_records[line];
    if (op == OP_STORE) begin
      last_store_cycle = cycle;
      for (int j = 0; j < 64; j++)
        if (be[j]) begin
          int unsigned b;
          b = 64 * address[6] + j;
          foreach (record.watches[w]) begin
            record.watches[w].later[b]                        = 1'b1;
            record.watches[w].later_value[b][wdata[8*j +: 8]] = 1'b1;
          end
          record.written[b] = cycle;
        end
    end else begin
      release_watch watch;
      last_release_cycle = cycle;
      watch            = new();
      watch.taken      = cycle;
      watch.at_release = {reference_memory.read({line, 1'b1}), reference_memory.read({line, 1'b0})};
      watch.written    = record.written;
      record.watches.push_back(watch);
    end
  endfunction

  // Beats before requests: a beat at an edge cannot carry a request taken there
  always @(posedge clk) begin
    if (!rst_n) begin
      line_records.delete();
    end else if (release_checks) begin
      if (l2_wr_valid && l2_wr_ready)
        judge_beat(l2_wr_addr, l2_wr_data, l2_wr_mask);
      if (lsu_req_valid && lsu_req_ready)
        track_request(lsu_req_op, lsu_req_addr, lsu_req_wdata, lsu_req_be);
    end
  end

  // After the release and its store: the released bytes were judged, and a
  // second release writes the store's bytes back, so the next round starts
  // from an empty buffer
  task automatic finish_round(logic [26:0] line, int unsigned drains, string label);
    wait_idle();
    if (released_drains == drains)
      fail($sformatf("%s: no drain of line %h carried the released bytes", label, line));
    note($sformatf("%s: line %h released at cycle %0d, store taken %0d cycles later", label, line,
                   last_release_cycle, last_store_cycle - last_release_cycle));
    release_line({line, 7'(random32())});
    wait_idle();
  endtask

  task automatic release_then_store(logic [26:0] line, bit half, logic [63:0] enables, int unsigned gap,
                                    string label);
    int unsigned drains;
    drains = released_drains;
    release_line({line, 7'(random32())});
    store({line, half, 6'(random32())}, enables, gap);
    finish_round(line, drains, label);
  endtask

  task automatic test_release_store();
    logic [63:0] byte_54 = 64'd1 << 54;
    logic [63:0] kinds [4];
    int unsigned drains;
    logic [20:0] tag;
    logic [26:0] line;
    cycle_limit    = 8000;
    release_checks = 1;
    set_drain_level(wcb_entries - 1);

    // Absent line with one buffered byte (byte 54, sector 1), released, and a
    // store with 0 to 3 idle cycles after the release
    kinds = '{FULL, FULL, 64'h0000_0000_FFFF_FFFF, 64'h00F0_0000_0000_0F00};
    for (int round = 0; round < 8; round++) begin
      tag  = fresh_tag();
      line = {tag, 6'(40 + round)};
      store({line, 1'b0, 6'd0}, byte_54);
      wait_idle();
      release_then_store(line, round % 4 == 1, kinds[round % 4], round / 4 + (round % 2) * 2,
                         $sformatf("absent line, round %0d", round));
    end

    // A fill, which stops P2, returns near the release, with the store right
    // behind the release. The release moves one cycle later in each round.
    for (int gap = 0; gap < 7; gap++) begin
      fill_delay_min = 3;
      fill_delay_max = 3;
      tag  = fresh_tag();
      line = {tag, 6'(48 + gap)};
      store({line, 1'b0, 6'd0}, byte_54);
      wait_idle();
      drains = released_drains;
      load(address_of(fresh_tag(), 6'(8 + gap), 1'(gap)));
      release_line({line, 7'(random32())}, gap);
      store({line, 1'b0, 6'd0}, FULL);
      finish_round(line, drains, $sformatf("release behind a fill, gap %0d", gap));
    end
    l2_fast();

    // The release held at P2 with the buffer full (W2): a dirty present line,
    // and a full-width store to its invalid half behind the release
    tag  = fresh_tag();
    line = {tag, 6'd20};
    load({line, 1'b0, 6'd0});
    wait_idle();
    store({line, 1'b0, 6'd0}, byte_54 | 64'h0000_0000_0000_00F0);
    wait_idle();
    wr_hold = 1;
    for (int i = 0; i < wcb_entries; i++)
      store(address_of(fresh_tag(), 6'(24 + i % 8), 1'(i)), partial_enables());
    wait_queue();
    cycles(20);
    expect_status(wcb_entries, 0, "buffer full before the held release");
    drains = released_drains;
    release_line({line, 7'(random32())});
    store({line, 1'b1, 6'd0}, FULL);
    wait_queue();
    cycles(40);
    wr_hold = 0;
    finish_round(line, drains, "release held in W2");

    // A present line with nothing dirty and an open entry for its invalid half
    for (int round = 0; round < 2; round++) begin
      tag  = fresh_tag();
      line = {tag, 6'(21 + round)};
      load({line, 1'b0, 6'd0});
      wait_idle();
      store({line, 1'b1, 6'd0}, byte_54);
      wait_idle();
      release_then_store(line, 1'b1, (round == 0) ? FULL : 64'h00FF_0000_0000_FF00, 0,
                         $sformatf("present clean line, round %0d", round));
    end

    set_drain_level(4);
    note($sformatf("%0d drains with released bytes judged", released_drains));
  endtask

  // --------------------------------------------------------------------------
  // reset_edges: outputs at every clock edge at which a reset is low
  // --------------------------------------------------------------------------
  // The five core outputs are sampled at each clk edge, and apb_pready at
  // each pclk edge, as the receivers sample them. The first edge after the
  // fall of a reset and the first edge of the power-on reset count too.
  bit  edge_checks       = 0;
  real rst_fall_time     = 0.0;
  real presetn_fall_time = 0.0;
  bit  presetn_edge_one  = 1;
  bit  presetn_edge_two  = 1;

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(negedge presetn)
    presetn_fall_time = $realtime;

  // Through a function, because a conditional pads the empty string
  function automatic string text_if(bit condition, string text);
    if (condition)
      return text;
    return "";
  endfunction

  always @(posedge clk) begin
    if (edge_checks && !rst_n) begin
      string edge_name;
      edge_name = $sformatf("at the clk edge %0.3f ns after rst_n fell", $realtime - rst_fall_time);
      if (lsu_req_ready)
        fail($sformatf("lsu_req_ready high %s%s%s", edge_name, text_if(lsu_req_valid, ", so the request offered is taken in reset"),
                       text_if(lsu_req_valid && lsu_req_op == OP_LOAD, " and its load is never answered")));
      if (lsu_rsp_valid)
        fail($sformatf("lsu_rsp_valid high %s", edge_name));
      if (l2_fill_ready)
        fail($sformatf("l2_fill_ready high %s%s", edge_name, text_if(l2_fill_valid, ", so the fill offered is taken")));
      if (l2_req_valid)
        fail($sformatf("l2_req_valid high %s%s", edge_name, text_if(l2_req_ready, ", so the L2 takes the read")));
      if (l2_wr_valid)
        fail($sformatf("l2_wr_valid high %s%s", edge_name, text_if(l2_wr_ready, ", so the L2 takes the beat")));
    end
  end

  always @(posedge pclk) begin
    if (edge_checks && (!presetn || presetn_edge_one || presetn_edge_two) && apb_pready)
      fail($sformatf("apb_pready high at the pclk edge %0.3f ns after presetn fell, presetn %0d%s", $realtime - presetn_fall_time,
                     presetn, text_if(apb_psel && apb_penable, ", so the transfer completes")));
    presetn_edge_two = presetn_edge_one;
    presetn_edge_one = !presetn;
  end

  // presetn falls inside the access phase of a read that needs no wait state
  task automatic apb_reset_in_access(logic [11:0] address, real offset);
    bit ready_before;
    while (apb_commands.size() > 0 || apb_phase != 0)
      @(posedge pclk);
    apb_direct = 1;
    @(posedge pclk);
    apb_psel    <= #(APB_DELAY) 1;
    apb_penable <= #(APB_DELAY) 0;
    apb_pwrite  <= #(APB_DELAY) 0;
    apb_paddr   <= #(APB_DELAY) address;
    @(posedge pclk);
    apb_penable <= #(APB_DELAY) 1;
    #(offset);
    ready_before = apb_pready;
    presetn      = 0;
    @(posedge pclk);
    note($sformatf("presetn fell %0.1f ns into the access phase of a read of %h, apb_pready %0d before the fall and %0d at the next edge",
                   offset, address, ready_before, apb_pready));
    apb_psel    <= #(APB_DELAY) 0;
    apb_penable <= #(APB_DELAY) 0;
    pclk_cycles(2);
    #3.1;
    presetn = 1;
    pclk_cycles(4);
    apb_direct = 0;
  endtask

  bit feeding_zero_loads = 0;

  task automatic feed_zero_loads();
    while (feeding_zero_loads) begin
      while (l1d_requests::queue.size() < 4)
        load(address_of(21'(random32()), 6'(random32()), 1'(random32())), '0);
      @(posedge clk);
    end
  endtask

  // rst_n falls between two clk edges while every output is high: zero-enable
  // loads every cycle with their responses, a read held by l2_req_ready, a
  // beat held by l2_wr_ready, and an empty fill register
  task automatic core_reset_between_edges(real offset, int unsigned round);
    int unsigned waited = 0;
    bit          all_high;
    req_ready_percent = 0;
    wr_hold           = 1;
    store(address_of(fresh_tag(), 6'(33 + round), 0), partial_enables());
    load(address_of(fresh_tag(), 6'(49 + round), 1));
    feeding_zero_loads = 1;
    fork
      feed_zero_loads();
    join_none
    do begin
      @(posedge clk);
      waited++;
      all_high = lsu_req_ready && lsu_rsp_valid && l2_fill_ready && l2_req_valid && l2_wr_valid;
    end while (!all_high && waited < 400);
    if (!all_high) begin
      fail($sformatf("reset at %0.3f ns after an edge: the five outputs never were high together", offset));
      end_run();
    end
    #(offset);
    rst_n = 0;
    note($sformatf("rst_n fell %0.3f ns after a clk edge with the five outputs high", offset));
    cycles(4);
    feeding_zero_loads = 0;
    #0.41;
    rst_n = 1;
    l2_fast();
    wait_ready();
    pclk_cycles(10);
    wait_idle(20);
  endtask

  task automatic test_reset_edges();
    real access_offsets [3];
    real core_offsets   [5];
    cycle_limit = 8000;
    edge_checks = 1;

    // A read of a register that answers without wait state
    access_offsets = '{2.0, 5.0, 8.6};
    foreach (access_offsets[i]) begin
      apb_reset_in_access(REG_CONFIG, access_offsets[i]);
      apb_reset_in_access(REG_DRAIN_LEVEL, access_offsets[i]);
    end

    // The core reset between two clk edges, first 289 ps before the next one
    set_drain_level(0);
    core_offsets = '{period_ns - 0.289, 0.05, 0.35, 0.7, period_ns - 0.05};
    foreach (core_offsets[i])
      core_reset_between_edges(core_offsets[i], i);
    set_drain_level(4);
    edge_checks = 0;
  endtask

  // --------------------------------------------------------------------------
  // apb_read_reset: a counter read over the start of a core reset
  // --------------------------------------------------------------------------
  // A zero-delay simulation cannot show a metastable capture, and the bench
  // sees the ports only, so the holding of the clk-side read data is checked
  // on the registers alone by scripts/apb_read_hold.
  real pready_rise_time   = 0.0;
  real previous_pclk_edge = 0.0;
  real load_edge_time     = 0.0;

  always @(posedge apb_pready)
    pready_rise_time = $realtime;

  // apb_pready that rose at the edge before the completion was loaded there,
  // together with apb_prdata
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready)
      load_edge_time = (pready_rise_time <= previous_pclk_edge + 0.0005) ? previous_pclk_edge : $realtime;
    previous_pclk_edge = $realtime;
  end

  // Direct read of LOAD_HITS. rst_n falls fall_at ns after the setup edge,
  // unless fall_at is negative.
  task automatic read_over_core_reset(real fall_at, output real length, output real fall_before_load,
                                      output logic [31:0] data, output bit error);
    real         setup_edge;
    real         fall_time;
    bit          completed;
    int unsigned waited = 0;
    while (apb_commands.size() > 0 || apb_phase != 0)
      @(posedge pclk);
    apb_direct = 1;
    @(posedge pclk);
    setup_edge  = $realtime;
    fall_time   = 0.0;
    apb_psel    <= #(APB_DELAY) 1;
    apb_penable <= #(APB_DELAY) 0;
    apb_pwrite  <= #(APB_DELAY) 0;
    apb_paddr   <= #(APB_DELAY) REG_LOAD_HITS;
    @(posedge pclk);
    apb_penable <= #(APB_DELAY) 1;
    fork
      if (fall_at >= 0.0) begin
        #(fall_at - PCLK_PERIOD);
        rst_n     = 0;
        fall_time = $realtime;
      end
      begin
        do begin
          @(posedge pclk);
          waited++;
        end while (!apb_pready && waited < APB_WAIT_LIMIT);
        completed    = apb_pready;
        data         = apb_prdata;
        error        = apb_pslverr;
        length       = $realtime - setup_edge;
        apb_psel    <= #(APB_DELAY) 0;
        apb_penable <= #(APB_DELAY) 0;
      end
    join
    apb_direct = 0;
    if (!completed) begin
      fail($sformatf("read of LOAD_HITS with rst_n falling %0.3f ns after its setup edge never completed", fall_at));
      end_run();
    end
    fall_before_load = load_edge_time - fall_time;
  endtask

  // Zero-enable loads, each counted as a load hit
  task automatic count_hits(int unsigned count);
    for (int i = 0; i < count; i++)
      load(address_of(21'(random32()), 6'(random32()), 0), '0);
    wait_idle(4);
  endtask

  task automatic test_apb_read_reset();
    localparam int  OFFSETS = 64;
    localparam real STEP    = 0.743;
    real         length;
    real         typical;
    real         fall_before_load;
    logic [31:0] data;
    bit          error;
    int unsigned count;
    int unsigned hits;
    int unsigned with_error = 0;
    int unsigned old_value  = 0;
    int unsigned new_value  = 0;
    int unsigned near_load  = 0;
    cycle_limit = 15000;

    // An undisturbed read gives the length of the handshake
    hits = 3;
    count_hits(hits);
    read_over_core_reset(-1.0, typical, fall_before_load, data, error);
    if (error || data != hits)
      fail($sformatf("LOAD_HITS read without reset gave pslverr %0d prdata %h, expected %0d", error, data, hits));
    note($sformatf("LOAD_HITS read completes %0.1f ns after its setup edge", typical));

    // The fall sweeps from 3 ns past the end of the read back to the issue
    // of its request
    for (int i = 0; i < OFFSETS; i++) begin
      count = 1 + i % 5;
      count_hits(count);
      hits += count;
      read_over_core_reset(typical + 3.0 - STEP * i, length, fall_before_load, data, error);
      if (error)
        with_error++;
      else if (data == hits)
        old_value++;
      else if (data == 0)
        new_value++;
      else
        fail($sformatf("LOAD_HITS read with rst_n falling %0.3f ns before the load edge gave %0d, neither %0d before the reset nor 0 after it",
                       fall_before_load, data, hits));
      if (fall_before_load > 0.0 && fall_before_load <= PCLK_PERIOD)
        near_load++;
      if (rst_n == 0) begin
        cycles(3);
        #0.41;
        rst_n = 1;
        hits  = 0;
      end
      wait_ready();
    end
    if (near_load == 0)
      fail("apb_read_reset: no fall of rst_n came within one pclk period before a load edge");
    note($sformatf("%0d reads over a core reset: %0d with pslverr, %0d with the count before, %0d with 0, %0d with the fall within one pclk period before the load edge",
                   OFFSETS, with_error, old_value, new_value, near_load));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // +test and +seed take comma-separated lists, so one run can hold several
  // tests. Each test starts from its own power-on with the next seed of the
  // list, or the last one when the list is shorter.
  function automatic void split_list(string text, ref string items [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string test_list;
    string seed_list;
    string tests [$];
    string seeds [$];
    if (!$value$plusargs("test=%s", test_list))
      test_list = "random";
    if (!$value$plusargs("seed=%s", seed_list))
      seed_list = "1";
    split_list(test_list, tests);
    split_list(seed_list, seeds);
    if (tests.size() == 0 || seeds.size() == 0) begin
      fail($sformatf("cannot read +test=%s +seed=%s", test_list, seed_list));
      end_run();
    end

    foreach (tests[t]) begin
      test_name  = tests[t];
      seed       = seeds[(t < seeds.size()) ? t : seeds.size() - 1].atoi();
      test_start = cycle;
      random_seed(seed);
      $display("l1d_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

      // Checks of one test only. The power-on reset is part of the edge checks.
      edge_checks    = test_name == "reset_edges";
      release_checks = 0;

      l2_fast();
      power_on();

      case (test_name)
        "random":         test_random();
        "reset_core":     test_reset_core();
        "reset_apb":      test_reset_apb();
        "buffer_full":    test_buffer_full();
        "misses":         test_misses();
        "ordering":       test_ordering();
        "drains":         test_drains();
        "registers":      test_registers();
        "workload":       test_workload();
        "model_cases":    test_model_cases();
        "release_store":  test_release_store();
        "reset_edges":    test_reset_edges();
        "apb_read_reset": test_apb_read_reset();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          end_run();
        end
      endcase

      final_check();
    end
    end_run();
  end

endmodule
