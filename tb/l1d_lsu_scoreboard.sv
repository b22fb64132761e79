// ============================================================================
// l1d_lsu_scoreboard.sv  Reference memory and response checks at the LSU
// ============================================================================

`timescale 1ns/1ps

module l1d_lsu_scoreboard
  import l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Request
  input  logic         lsu_req_valid,
  input  logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic [33:0]  lsu_req_addr,
  input  logic [511:0] lsu_req_wdata,
  input  logic [63:0]  lsu_req_be,
  input  logic [7:0]   lsu_req_id,

  // Response
  input  logic         lsu_rsp_valid,
  input  logic [7:0]   lsu_rsp_id,
  input  logic [511:0] lsu_rsp_data,

  // Counts since the last core reset
  output logic [255:0] outstanding,
  output int unsigned  outstanding_count,
  output int unsigned  loads,
  output int unsigned  stores,
  output int unsigned  releases,
  output int unsigned  reserved,
  output int unsigned  responses
);

  localparam int unsigned RESPONSE_LIMIT = 3000;

  // --------------------------------------------------------------------------
  // Loads waiting for their response
  // --------------------------------------------------------------------------
  bit           waiting  [256];
  logic [511:0] expected [256];
  logic [1:0]   sectors  [256];
  logic [27:0]  half     [256];
  int unsigned  accepted [256];
  bit           in_reset = 1;

  initial begin
    outstanding       = '0;
    outstanding_count = 0;
    loads             = 0;
    stores            = 0;
    releases          = 0;
    reserved          = 0;
    responses         = 0;
    for (int i = 0; i < 256; i++) begin
      waiting[i]  = 0;
      expected[i] = '0;
      sectors[i]  = '0;
      half[i]     = '0;
      accepted[i] = 0;
    end
  end

  task automatic check_response();
    int id;
    id = lsu_rsp_id;
    if (!waiting[id]) begin
      fail($sformatf("response with id %0d, which has no load waiting", id));
      return;
    end
    for (int s = 0; s < 2; s++)
      if (sectors[id][s] && lsu_rsp_data[256*s +: 256] !== expected[id][256*s +: 256])
        fail($sformatf("load id %0d half %h sector %0d accepted at cycle %0d: expected %h seen %h",
                       id, half[id], s, accepted[id], expected[id][256*s +: 256], lsu_rsp_data[256*s +: 256]));
    waiting[id] = 0;
    outstanding_count--;
    responses++;
  endtask

  always @(posedge clk) begin

    // Response loaded before the reset edge is still a response
    if (lsu_rsp_valid && !in_reset)
      check_response();

    if (!rst_n) begin
      if (!in_reset) begin
        for (int i = 0; i < 256; i++)
          waiting[i] = 0;
        outstanding_count = 0;
        loads             = 0;
        stores            = 0;
        releases          = 0;
        reserved          = 0;
        responses         = 0;
        stored_lines.delete();
        reference_memory.copy_from(l2_memory);
      end
      in_reset = 1;

    end else begin
      in_reset = 0;

      // Request in request order
      if (lsu_req_valid && lsu_req_ready) begin
        case (lsu_req_op)
          OP_LOAD: begin
            loads++;
            if (waiting[lsu_req_id]) begin
              fail($sformatf("bench issued id %0d twice", lsu_req_id));
            end else begin
              waiting[lsu_req_id]  = 1;
              expected[lsu_req_id] = reference_memory.read(lsu_req_addr[33:6]);
              sectors[lsu_req_id]  = {|lsu_req_be[63:32], |lsu_req_be[31:0]};
              half[lsu_req_id]     = lsu_req_addr[33:6];
              accepted[lsu_req_id] = cycle;
              outstanding_count++;
            end
          end
          OP_STORE: begin
            stores++;
            reference_memory.write(lsu_req_addr[33:6], lsu_req_wdata, lsu_req_be);
            if (lsu_req_be != 0)
              stored_lines[lsu_req_addr[33:7]] = 1;
          end
          OP_RELEASE: releases++;
          default:    reserved++;
        endcase
      end

      // Every load answered in bounded time
      for (int i = 0; i < 256; i++)
        if (waiting[i] && cycle - accepted[i] == RESPONSE_LIMIT)
          fail($sformatf("load id %0d half %h has no response after %0d cycles", i, half[i], RESPONSE_LIMIT));
    end

    for (int i = 0; i < 256; i++)
      outstanding[i] <= waiting[i];
  end

endmodule
