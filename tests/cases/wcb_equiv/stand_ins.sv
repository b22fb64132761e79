// Stand-ins for the equivalence run of tests/cases/wcb_equiv/equiv.ys, the
// same for both designs: the gate passes the clock, the RAM returns a
// register of its write data.
module l1d_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gclk);
  assign gclk = clk;
endmodule
module l1d_sram_64x256 (input logic clk, input logic scan_en, input logic ce, input logic we, input logic [5:0] addr, input logic [255:0] wdata, output logic [255:0] rdata);
  always_ff @(posedge clk) if (ce) rdata <= wdata ^ {250'b0, addr};
endmodule
