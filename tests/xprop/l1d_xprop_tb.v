// ============================================================================
// l1d_xprop_tb.v  Unknown-state check of l1d control outputs
// ============================================================================

`timescale 1ns/1ps

module l1d_xprop_tb;

  localparam real CLK_HALF       = 0.588;
  localparam real PCLK_HALF      = 5.0;
  localparam      RESET_CYCLES   = 20;
  localparam      TRAFFIC_CYCLES = 800;
  localparam      QUIET_CYCLES   = 150;
  localparam      FILL_DELAY     = 6;

  // Traffic minimums, so a block that never leaves reset cannot pass
  localparam      MIN_REQUESTS   = 100;
  localparam      MIN_RESPONSES  = 40;
  localparam      MIN_READS      = 20;
  localparam      MIN_BEATS      = 40;
  localparam      MIN_APB        = 8;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_HALF)  clk  = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  reg          lsu_req_valid;
  wire         lsu_req_ready;
  reg  [1:0]   lsu_req_op;
  reg  [33:0]  lsu_req_addr;
  reg  [511:0] lsu_req_wdata;
  reg  [63:0]  lsu_req_be;
  reg  [7:0]   lsu_req_id;
  wire         lsu_rsp_valid;
  wire [7:0]   lsu_rsp_id;
  wire [511:0] lsu_rsp_data;

  wire         l2_req_valid;
  reg          l2_req_ready;
  wire [27:0]  l2_req_addr;
  wire [2:0]   l2_req_id;
  reg          l2_fill_valid;
  wire         l2_fill_ready;
  reg  [2:0]   l2_fill_id;
  reg  [511:0] l2_fill_data;
  wire         l2_wr_valid;
  reg          l2_wr_ready;
  wire [28:0]  l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire [31:0]  l2_wr_mask;

  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg  [543:0] tex_in;
  wire [543:0] tex_out;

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
  // Unknown inputs in reset
  // --------------------------------------------------------------------------
  // Every input but the clocks, resets and scan_en stays unknown while its
  // reset is asserted, so no reset value can lean on a known input.
  initial begin
    lsu_req_valid = 1'bx;
    lsu_req_op    = 2'bx;
    lsu_req_addr  = {34{1'bx}};
    lsu_req_wdata = {512{1'bx}};
    lsu_req_be    = {64{1'bx}};
    lsu_req_id    = 8'bx;
    l2_req_ready  = 1'bx;
    l2_fill_valid = 1'bx;
    l2_fill_id    = 3'bx;
    l2_fill_data  = {512{1'bx}};
    l2_wr_ready   = 1'bx;
    apb_psel      = 1'bx;
    apb_penable   = 1'bx;
    apb_pwrite    = 1'bx;
    apb_paddr     = 12'bx;
    apb_pwdata    = 32'bx;
    scan_in       = 16'bx;
    tex_in        = {544{1'bx}};
  end

  // --------------------------------------------------------------------------
  // Unknown-state monitors
  // --------------------------------------------------------------------------
  integer failures = 0;
  integer cycle    = 0;
  reg     core_out = 1'b0;
  reg     apb_out  = 1'b0;

  task report_unknown;
    input [8*16-1:0] name;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("XPROP unknown %0s at %0.3f ns, cycle %0d", name, $realtime, cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (core_out) begin
      if (^lsu_req_ready === 1'bx) report_unknown("lsu_req_ready");
      if (^lsu_rsp_valid === 1'bx) report_unknown("lsu_rsp_valid");
      if (^l2_req_valid  === 1'bx) report_unknown("l2_req_valid");
      if (^l2_fill_ready === 1'bx) report_unknown("l2_fill_ready");
      if (^l2_wr_valid   === 1'bx) report_unknown("l2_wr_valid");

      if (lsu_rsp_valid === 1'b1 && ^lsu_rsp_id  === 1'bx) report_unknown("lsu_rsp_id");
      if (l2_req_valid  === 1'b1 && ^l2_req_addr === 1'bx) report_unknown("l2_req_addr");
      if (l2_req_valid  === 1'b1 && ^l2_req_id   === 1'bx) report_unknown("l2_req_id");
      if (l2_wr_valid   === 1'b1 && ^l2_wr_addr  === 1'bx) report_unknown("l2_wr_addr");
      if (l2_wr_valid   === 1'b1 && ^l2_wr_mask  === 1'bx) report_unknown("l2_wr_mask");
    end
  end

  always @(negedge pclk) begin
    if (apb_out) begin
      if (^apb_pready  === 1'bx) report_unknown("apb_pready");
      if (^apb_pslverr === 1'bx) report_unknown("apb_pslverr");
    end
  end

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  integer seed = 7;

  function integer chance;
    input integer percent;
    begin
      chance = ({$random(seed)} % 100) < percent;
    end
  endfunction

  // --------------------------------------------------------------------------
  // LSU requests
  // --------------------------------------------------------------------------
  // A small pool of six tags over four sets evicts, merges and drains.
  reg         traffic  = 1'b0;
  reg         req_fire = 1'b0;
  integer     requests = 0;
  integer     responses = 0;
  integer     choice;
  reg  [20:0] tag;
  reg  [5:0]  set;

  always @(posedge clk) begin
    req_fire <= lsu_req_valid === 1'b1 && lsu_req_ready === 1'b1;
    if (lsu_rsp_valid === 1'b1)
      responses = responses + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (req_fire) begin
        requests      = requests + 1;
        lsu_req_valid = 1'b0;
      end
      if (lsu_req_valid !== 1'b1 && traffic && chance(70)) begin
        choice        = {$random(seed)} % 100;
        tag           = {$random(seed)} % 6;
        set           = {$random(seed)} % 4;
        lsu_req_addr  = {tag, set, choice[0], 6'd0};
        lsu_req_wdata = {16{$random(seed)}};
        lsu_req_id    = lsu_req_id + 8'd1;
        lsu_req_be    = {64{1'b1}};
        if (choice < 50) begin
          lsu_req_op = 2'd0;
        end else if (choice < 70) begin
          lsu_req_op = 2'd1;
        end else if (choice < 85) begin
          lsu_req_op = 2'd1;
          lsu_req_be = {$random(seed), $random(seed)};
        end else if (choice < 95) begin
          lsu_req_op = 2'd2;
        end else begin
          lsu_req_op = 2'd3;
        end
        lsu_req_valid = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // L2 agent
  // --------------------------------------------------------------------------
  // Reads are answered in order of issue, each after a fixed delay.
  reg  [2:0]  read_id  [0:7];
  integer     read_due [0:7];
  integer     read_head  = 0;
  integer     read_tail  = 0;
  integer     reads      = 0;
  integer     beats      = 0;
  reg         read_fire  = 1'b0;
  reg         fill_fire  = 1'b0;
  reg         write_fire = 1'b0;
  reg  [2:0]  fire_id;

  always @(posedge clk) begin
    read_fire  <= l2_req_valid  === 1'b1 && l2_req_ready  === 1'b1;
    fire_id    <= l2_req_id;
    fill_fire  <= l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1;
    write_fire <= l2_wr_valid   === 1'b1 && l2_wr_ready   === 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (read_fire) begin
        read_id[read_tail % 8]  = fire_id;
        read_due[read_tail % 8] = cycle + FILL_DELAY;
        read_tail               = read_tail + 1;
        reads                   = reads + 1;
      end
      if (fill_fire) begin
        l2_fill_valid = 1'b0;
        read_head     = read_head + 1;
      end
      if (write_fire)
        beats = beats + 1;

      l2_req_ready = chance(80);
      l2_wr_ready  = chance(75);

      if (l2_fill_valid !== 1'b1 && read_head != read_tail && cycle >= read_due[read_head % 8]) begin
        l2_fill_valid = 1'b1;
        l2_fill_id    = read_id[read_head % 8];
        l2_fill_data  = {16{$random(seed)}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  integer apb_done = 0;
  integer wait_count;
  integer offset;

  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      wait_count  = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && wait_count < 200) begin
        wait_count = wait_count + 1;
        @(posedge pclk);
      end
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      if (wait_count < 200)
        apb_done = apb_done + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn     = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    apb_out     = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    lsu_req_valid = 1'b0;
    lsu_req_op    = 2'd0;
    lsu_req_addr  = 34'd0;
    lsu_req_wdata = 512'd0;
    lsu_req_be    = 64'd0;
    lsu_req_id    = 8'd0;
    l2_req_ready  = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id    = 3'd0;
    l2_fill_data  = 512'd0;
    l2_wr_ready   = 1'b0;
    scan_in       = 16'd0;
    tex_in        = 544'd0;
    core_out      = 1'b1;
    traffic       = 1'b1;

    repeat (TRAFFIC_CYCLES) @(negedge clk);
    traffic = 1'b0;
    repeat (QUIET_CYCLES) @(negedge clk);

    $display("XPROP cycles %0d requests %0d responses %0d reads %0d beats %0d apb %0d",
             cycle, requests, responses, reads, beats, apb_done);
    if (failures > 0) begin
      $display("XPROP FAIL %0d unknown samples", failures);
    end else if (requests < MIN_REQUESTS || responses < MIN_RESPONSES || reads < MIN_READS ||
                 beats < MIN_BEATS || apb_done < MIN_APB) begin
      $display("XPROP FAIL too little traffic");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Drain level 1, then the status, counter, constant and unmapped offsets
  initial begin
    wait (presetn === 1'b1 && rst_n === 1'b1);
    repeat (12) @(posedge pclk);
    apb_access(1'b1, 12'h000, 32'd1);
    for (offset = 12'h004; offset <= 12'h020; offset = offset + 4)
      apb_access(1'b0, offset, 32'd0);
  end

  // Texture bus
  always @(negedge clk) begin
    if (rst_n)
      tex_in = {17{$random(seed)}};
  end

endmodule
