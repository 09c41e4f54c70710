`timescale 1ns / 1ps
// Four-state check that the tile's control outputs are known once its reset has been held for the minimum length.
module reset_x_msd_tile_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int  IDLE_CYCLES = 200;

  // The feeder's valid registers take the top's synchronized reset a few
  // cycles after the pin falls, and are unknown until then.
  localparam int  NEIGHBOUR_RESET_CYCLES = 4;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_valid = 1'bx;
  logic        smp_first = 1'bx;
  logic [7:0]  smp_data = 'x;         // read only with smp_valid
  logic        tap_load = 1'bx;
  logic [9:0]  tap_h0 = 'x;           // read only with tap_load
  logic [9:0]  tap_h1 = 'x;
  logic [7:0]  cfg_t0 = 'x;           // read only with smp_first
  logic [7:0]  cfg_t1 = 'x;
  logic [2:0]  cfg_bm_shift = 'x;
  logic        scan_en = 1'b0;
  logic        scan_in = 'x;          // the top's last share flop, never reset
  logic        dec_valid;
  logic [1:0]  dec_data;
  logic        dec_last;
  logic        grad_valid;
  logic [25:0] grad_h0;
  logic [25:0] grad_h1;
  logic        scan_out;

  msd_tile dut (.*);

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // RESET AND CHECK
  real reset_ns = 80.0;
  int  samples = 0;
  int  unknown = 0;

  task automatic sample(input string phase);
    samples++;
    if ($isunknown({dec_valid, dec_last, grad_valid})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%.3f ns %s: dec_valid %b dec_last %b grad_valid %b", $realtime, phase, dec_valid, dec_last,
                 grad_valid);
      end
    end
  endtask

  initial begin
    repeat (NEIGHBOUR_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    tap_load = 1'b0;
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    @(negedge core_clk);
    sample("end of reset");
    core_rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      sample("idle");
    end
    $display("reset x check: reset held %.1f ns, %0d samples of dec_valid, dec_last and grad_valid, %0d unknown",
             reset_ns, samples, unknown);
    if (unknown != 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
