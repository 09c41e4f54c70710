`timescale 1ns / 1ps
// Scan shift through the tile's chain on its netlist.
module scan_shift_msd_tile_tb;

  localparam real PERIOD_NS = 10.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [7:0]  smp_data = 'x;
  logic        tap_load = 1'b0;
  logic [9:0]  tap_h0 = 'x;
  logic [9:0]  tap_h1 = 'x;
  logic [7:0]  cfg_t0 = 'x;
  logic [7:0]  cfg_t1 = 'x;
  logic [2:0]  cfg_bm_shift = 'x;
  logic        scan_en = 1'b1;
  logic        scan_in;
  logic        dec_valid;
  logic [1:0]  dec_data;
  logic        dec_last;
  logic        grad_valid;
  logic [25:0] grad_h0;
  logic [25:0] grad_h1;
  logic        scan_out;

  msd_tile dut (.*);

  scan_shift_checker #(.CHAINS(1)) u_checker (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

endmodule
