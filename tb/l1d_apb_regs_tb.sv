// ============================================================================
// l1d_apb_regs_tb.sv  Counter read over a core reset, registers alone
// ============================================================================

`timescale 1ns/1ps

module l1d_apb_regs_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam real         CLK_PERIOD    = 1.176;
  localparam real         PCLK_PERIOD   = 10.0;
  localparam real         APB_DELAY     = 1.0;
  localparam real         EVENT_DELAY   = 0.1;
  localparam real         TIME_GRAIN    = 0.0005;
  localparam logic [11:0] REG_LOAD_HITS = 12'h008;
  localparam int          WAIT_LIMIT    = 7;
  localparam int          PULSE_CYCLES  = 4;
  localparam int          REPORT_LIMIT  = 10;

  // The fall of rst_n, counted from the setup edge of the read, sweeps from
  // before the request is issued to past the completion.
  localparam real         FIRST_FALL    = 5.0;
  localparam real         FALL_STEP     = 0.1;
  localparam int          FALLS         = 601;
  localparam real         READ_TIME     = 200.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 0;
  logic presetn = 0;
  logic rst_n_sync;
  logic presetn_sync;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // pclk starts off the clk grid
  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  l1d_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  l1d_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (presetn_sync)
  );

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic        apb_psel       = 0;
  logic        apb_penable    = 0;
  logic        apb_pwrite     = 0;
  logic [11:0] apb_paddr      = '0;
  logic [31:0] apb_pwdata     = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  drain_level;
  logic        event_load_hit = 0;

  l1d_apb_regs #(
    .WCB_ENTRIES (12)
  ) u_dut (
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
    .scan_en          (1'b0),
    .drain_level      (drain_level),
    .core_ready       (1'b1),
    .wcb_occupancy    (4'd0),
    .mq_occupancy     (3'd0),
    .event_load_hit   (event_load_hit),
    .event_load_miss  (1'b0),
    .event_store      (1'b0),
    .event_release    (1'b0),
    .event_drain_beat (1'b0)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------
  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("APB_READ_HOLD ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // A read with its events and reset takes about 110 ns
  initial begin
    #(FALLS * 2 * READ_TIME + 1000.0);
    fail("watchdog: the sweep did not finish");
    $display("APB_READ_HOLD FAIL %0d failures", failures);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Hold of the clk-side read data
  // --------------------------------------------------------------------------
  // apb_pready rises at the pclk edge that loads apb_prdata, so the check
  // runs at the falling edge after it. A change of read_data_clk at that
  // same instant counts as inside the period, because the clocks can meet.
  real         read_data_changes [$];
  real         pclk_rise_time = 0.0;
  real         fall_time      = -1.0e9;
  real         hold_shortest  = 1.0e9;
  int unsigned hold_checks    = 0;
  int unsigned hold_near_fall = 0;

  always @(u_dut.read_data_clk) begin
    read_data_changes.push_back($realtime);
    if (read_data_changes.size() > 16)
      void'(read_data_changes.pop_front());
  end

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  always @(negedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && !apb_pslverr && !apb_pwrite &&
        apb_paddr[11:2] >= 10'h001 && apb_paddr[11:2] <= 10'h006) begin
      real last_change;
      real hold;
      last_change = -1.0e9;
      foreach (read_data_changes[i])
        if (read_data_changes[i] <= pclk_rise_time + TIME_GRAIN)
          last_change = read_data_changes[i];
      hold = pclk_rise_time - last_change;
      hold_checks++;
      if (hold < hold_shortest)
        hold_shortest = hold;
      if (pclk_rise_time >= fall_time && pclk_rise_time - fall_time <= PCLK_PERIOD)
        hold_near_fall++;
      if (hold < PCLK_PERIOD - TIME_GRAIN)
        fail($sformatf("read data changed %0.3f ns before the pclk edge that loads apb_prdata, less than one pclk period (rst_n fell %0.3f ns before that edge)",
                       hold, pclk_rise_time - fall_time));
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic pulse_hits(int unsigned count);
    @(posedge clk);
    event_load_hit <= #(EVENT_DELAY) 1'b1;
    repeat (count)
      @(posedge clk);
    event_load_hit <= #(EVENT_DELAY) 1'b0;
    repeat (4)
      @(posedge clk);
  endtask

  // rst_n falls fall_at ns after the setup edge and, for a short pulse, rises
  // again PULSE_CYCLES clk cycles later. The read completes or the wait
  // limit is reached before the task returns.
  task automatic read_load_hits(real fall_at, bit short_pulse, output bit completed,
                                output logic [31:0] data, output bit error);
    int unsigned waits;
    @(posedge pclk);
    apb_psel    <= #(APB_DELAY) 1'b1;
    apb_penable <= #(APB_DELAY) 1'b0;
    apb_pwrite  <= #(APB_DELAY) 1'b0;
    apb_paddr   <= #(APB_DELAY) REG_LOAD_HITS;
    completed = 0;
    fork
      begin
        #(fall_at);
        rst_n     = 0;
        fall_time = $realtime;
        if (short_pulse) begin
          repeat (PULSE_CYCLES)
            @(posedge clk);
          #0.41;
          rst_n = 1;
        end
      end
      begin
        @(posedge pclk);
        apb_penable <= #(APB_DELAY) 1'b1;
        waits = 0;
        do begin
          @(posedge pclk);
          completed = apb_pready;
        end while (!completed && waits++ < WAIT_LIMIT);
        data         = apb_prdata;
        error        = apb_pslverr;
        apb_psel    <= #(APB_DELAY) 1'b0;
        apb_penable <= #(APB_DELAY) 1'b0;
      end
    join
  endtask

  task automatic release_core_reset();
    if (!rst_n) begin
      repeat (3)
        @(posedge clk);
      #0.41;
      rst_n = 1;
    end
    wait (rst_n_sync);
    repeat (4)
      @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  int unsigned reads        = 0;
  int unsigned with_error   = 0;
  int unsigned value_before = 0;
  int unsigned value_after  = 0;

  initial begin
    bit          completed;
    bit          error;
    logic [31:0] data;
    int unsigned hits;

    #0.3;
    repeat (4)
      @(posedge pclk);
    #0.41;
    rst_n = 1;
    #2.3;
    presetn = 1;
    release_core_reset();

    for (int i = 0; i < FALLS; i++) begin
      real fall_at;
      fall_at = FIRST_FALL + FALL_STEP * i;
      for (int pulse = 0; pulse < 2; pulse++) begin
        hits = 1 + (2 * i + pulse) % 5;
        pulse_hits(hits);
        read_load_hits(fall_at, pulse, completed, data, error);
        reads++;
        if (!completed)
          fail($sformatf("LOAD_HITS read with rst_n falling %0.3f ns after the setup edge took more than %0d wait states",
                         fall_at, WAIT_LIMIT));
        else if (error && data != 0)
          fail($sformatf("LOAD_HITS read with rst_n falling %0.3f ns after the setup edge completed with pslverr and prdata %h",
                         fall_at, data));
        else if (error)
          with_error++;
        else if (data == hits)
          value_before++;
        else if (data == 0)
          value_after++;
        else
          fail($sformatf("LOAD_HITS read with rst_n falling %0.3f ns after the setup edge gave %0d, neither %0d before the reset nor 0 after it",
                         fall_at, data, hits));
        release_core_reset();
      end
    end

    if (hold_near_fall == 0)
      fail("no load edge came within one pclk period after the fall of rst_n");
    $display("APB_READ_HOLD reads %0d, pslverr %0d, count before %0d, count after %0d, hold checked %0d times (%0d within one pclk period of the fall), shortest hold %0.3f ns",
             reads, with_error, value_before, value_after, hold_checks, hold_near_fall, hold_shortest);
    if (failures == 0)
      $display("APB_READ_HOLD PASS");
    else
      $display("APB_READ_HOLD FAIL %0d failures", failures);
    $finish;
  end

endmodule
