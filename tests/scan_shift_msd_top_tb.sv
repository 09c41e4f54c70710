`timescale 1ns / 1ps
// Scan shift through the top's chains, the tiles' chains included, on the netlists.
module scan_shift_msd_top_tb;

  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [127:0] smp_data = 'x;
  logic         dec_valid;
  logic [31:0]  dec_data;
  logic         ring_clk;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [4:0]   ring_id = 5'd3;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  msd_top dut (.*);

  scan_shift_checker #(.CHAINS(17)) u_checker (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift rate, in phase. No chain mixes them.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  assign ring_clk = core_clk;

endmodule
