// ============================================================================
// l1d_l2_agent.sv  L2 memory model and write-order checks
// ============================================================================

`timescale 1ns/1ps

module l1d_l2_agent
  import l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Read request
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [27:0]  l2_req_addr,
  input  logic [2:0]   l2_req_id,

  // Fill
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [2:0]   l2_fill_id,
  output logic [511:0] l2_fill_data,

  // Write
  input  logic         l2_wr_valid,
  output logic         l2_wr_ready,
  input  logic [28:0]  l2_wr_addr,
  input  logic [255:0] l2_wr_data,
  input  logic [31:0]  l2_wr_mask,

  // Behaviour
  input  int unsigned  req_ready_percent,
  input  int unsigned  wr_ready_percent,
  input  int unsigned  fill_delay_min,
  input  int unsigned  fill_delay_max,
  input  bit           fill_hold,
  input  int unsigned  fill_order,
  input  int unsigned  fill_quota,
  input  bit           wr_hold,

  // Counts since the last core reset
  output int unsigned  reads_accepted,
  output int unsigned  fills_accepted,
  output int unsigned  fills_started,
  output int unsigned  beats_accepted,
  output int unsigned  reads_outstanding,
  output bit           drain_open
);

  localparam int FILL_ACCEPT_LIMIT = 64;

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  bit           read_open     [8];
  logic [27:0]  read_half     [8];
  logic [511:0] read_data     [8];
  int unsigned  read_due      [8];
  int unsigned  read_sequence [8];
  int unsigned  sequence_next = 0;

  // Fill on the port
  bit           fill_shown    = 0;
  int unsigned  fill_wait     = 0;

  // Drain in progress
  int unsigned  beat_index    = 0;
  logic [26:0]  drain_line    = '0;

  // Handshake stability
  bit           req_waiting   = 0;
  bit           req_idle      = 0;
  logic [30:0]  req_held      = '0;
  bit           wr_waiting    = 0;
  logic [316:0] wr_held       = '0;

  initial begin
    l2_req_ready      = 0;
    l2_wr_ready       = 0;
    l2_fill_valid     = 0;
    l2_fill_id        = '0;
    l2_fill_data      = '0;
    reads_accepted    = 0;
    fills_accepted    = 0;
    fills_started     = 0;
    beats_accepted    = 0;
    reads_outstanding = 0;
    drain_open        = 0;
    for (int i = 0; i < 8; i++) begin
      read_open[i]     = 0;
      read_half[i]     = '0;
      read_data[i]     = '0;
      read_due[i]      = 0;
      read_sequence[i] = 0;
    end
  end

  function automatic bit line_read_open(logic [26:0] line);
    for (int i = 0; i < 8; i++)
      if (read_open[i] && read_half[i][27:1] == line)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin

      // Reset with the core: reads and fills in flight are dropped
      for (int i = 0; i < 8; i++)
        read_open[i] = 0;
      fill_shown        = 0;
      fill_wait         = 0;
      beat_index        = 0;
      req_waiting       = 0;
      req_idle          = 0;
      wr_waiting        = 0;
      reads_accepted    = 0;
      fills_accepted    = 0;
      fills_started     = 0;
      beats_accepted    = 0;
      reads_outstanding = 0;
      drain_open        = 0;
      l2_fill_valid    <= #(DRIVE_DELAY) 0;

    end else begin
      bit           drain_was_open;
      logic [26:0]  wr_line;
      logic [26:0]  req_line;

      drain_was_open = beat_index != 0;
      wr_line        = l2_wr_addr[28:2];
      req_line       = l2_req_addr[27:1];

      // Valid held with its payload until accepted
      if (req_waiting && !(l2_req_valid && {l2_req_addr, l2_req_id} == req_held))
        fail($sformatf("l2_req withdrawn or changed before it was accepted: valid %0d half %h id %0d, offered half %h id %0d",
                       l2_req_valid, l2_req_addr, l2_req_id, req_held[30:3], req_held[2:0]));
      if (wr_waiting && !(l2_wr_valid && {l2_wr_addr, l2_wr_data, l2_wr_mask} == wr_held))
        fail($sformatf("l2_wr withdrawn or changed before it was accepted: valid %0d sector %h, offered sector %h",
                       l2_wr_valid, l2_wr_addr, wr_held[316:288]));

      // Request bus quiet while nothing is offered
      if (req_idle && !l2_req_valid && {l2_req_addr, l2_req_id} != req_held)
        fail($sformatf("l2_req changed while not valid: half %h id %0d, before half %h id %0d",
                       l2_req_addr, l2_req_id, req_held[30:3], req_held[2:0]));

      req_waiting = l2_req_valid && !l2_req_ready;
      req_idle    = !l2_req_valid;
      req_held    = {l2_req_addr, l2_req_id};
      wr_waiting  = l2_wr_valid && !l2_wr_ready;
      wr_held     = {l2_wr_addr, l2_wr_data, l2_wr_mask};

      // Fill accepted
      if (fill_shown) begin
        if (l2_fill_ready) begin
          read_open[l2_fill_id] = 0;
          reads_outstanding--;
          fills_accepted++;
          fill_shown = 0;
          fill_wait  = 0;
        end else begin
          fill_wait++;
          if (fill_wait == FILL_ACCEPT_LIMIT + 1)
            fail($sformatf("fill id %0d not accepted within %0d cycles", l2_fill_id, FILL_ACCEPT_LIMIT));
        end
      end

      // I4: no beat offered for a line with a read outstanding
      if (l2_wr_valid && line_read_open(wr_line))
        fail($sformatf("I4: write beat for line %h while its read is outstanding", wr_line));

      // I5: no read offered for a line between the first and last beat of its drain
      if (l2_req_valid && ((l2_wr_valid && wr_line == req_line) || (drain_was_open && drain_line == req_line)))
        fail($sformatf("I5: read of half %h while its line drains", l2_req_addr));

      // Write beat
      if (l2_wr_valid && l2_wr_ready) begin
        if (beat_index == 0) begin
          drain_line = wr_line;
          if (l2_wr_addr[1:0] != 2'd0)
            fail($sformatf("drain of line %h starts at sector %0d", wr_line, l2_wr_addr[1:0]));
        end else if (wr_line != drain_line || l2_wr_addr[1:0] != 2'(beat_index)) begin
          fail($sformatf("beat %0d of the drain of line %h has sector address %h", beat_index, drain_line, l2_wr_addr));
        end
        if (beat_index == 0)
          drained_lines.push_back(wr_line);
        l2_memory.write_sector(l2_wr_addr, l2_wr_data, l2_wr_mask);
        beat_index = (beat_index + 1) % 4;
        beats_accepted++;
      end
      drain_open = beat_index != 0;

      // Read request, data taken when accepted
      if (l2_req_valid && l2_req_ready) begin
        if (l2_req_id > 3'd5)
          fail($sformatf("l2_req_id %0d out of range", l2_req_id));
        else if (read_open[l2_req_id])
          fail($sformatf("l2_req_id %0d reused while its fill is outstanding", l2_req_id));
        else begin
          read_open[l2_req_id]     = 1;
          read_half[l2_req_id]     = l2_req_addr;
          read_data[l2_req_id]     = l2_memory.read(l2_req_addr);
          read_due[l2_req_id]      = cycle + random_range(fill_delay_min, fill_delay_max);
          read_sequence[l2_req_id] = sequence_next++;
          reads_accepted++;
          reads_outstanding++;
        end
      end

      // Next fill, in any order
      if (!fill_shown && !fill_hold && fills_started < fill_quota) begin
        int pick;
        int candidates;
        pick       = -1;
        candidates = 0;
        for (int i = 0; i < 8; i++) begin
          if (read_open[i] && read_due[i] <= cycle) begin
            candidates++;
            case (fill_order)
              FILL_NEWEST: if (pick < 0 || read_sequence[i] > read_sequence[pick]) pick = i;
              FILL_OLDEST: if (pick < 0 || read_sequence[i] < read_sequence[pick]) pick = i;
              default:     if (random_below(candidates) == 0) pick = i;
            endcase
          end
        end
        if (pick >= 0) begin
          fill_shown     = 1;
          fill_wait      = 0;
          fills_started++;
          l2_fill_valid <= #(DRIVE_DELAY) 1;
          l2_fill_id    <= #(DRIVE_DELAY) 3'(pick);
          l2_fill_data  <= #(DRIVE_DELAY) read_data[pick];
        end else begin
          l2_fill_valid <= #(DRIVE_DELAY) 0;
          l2_fill_data  <= #(DRIVE_DELAY) random_bits512();
        end
      end else if (!fill_shown) begin
        l2_fill_valid <= #(DRIVE_DELAY) 0;
      end
    end

    // Back-pressure
    l2_req_ready <= #(DRIVE_DELAY) chance(req_ready_percent);
    l2_wr_ready  <= #(DRIVE_DELAY) !wr_hold && chance(wr_ready_percent);
  end

endmodule
