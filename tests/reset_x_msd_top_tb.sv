`timescale 1ns / 1ps
// Four-state check that the top's control outputs are known once both resets have been held for the minimum length.
module reset_x_msd_top_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;   // the clocks are asynchronous
  localparam int  IDLE_RING_CYCLES = 100;

  // The neighbours' valid registers take their own resets a few cycles after
  // the pins fall, and are unknown until then.
  localparam int  NEIGHBOUR_RESET_CYCLES = 4;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         smp_valid = 1'bx;
  logic         smp_ready;
  logic [127:0] smp_data = 'x;         // read only in a transfer
  logic         dec_valid;
  logic [31:0]  dec_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'bx;
  logic [7:0]   ring_in_data = 'x;     // read only with ring_in_valid
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [4:0]   ring_id = 5'd3;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  msd_top dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  initial begin
    repeat (NEIGHBOUR_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    smp_valid = 1'b0;
  end

  initial begin
    repeat (NEIGHBOUR_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  // RESET AND CHECK
  real reset_ns = 80.0;
  bit  checking = 1'b0;
  int  core_samples = 0;
  int  ring_samples = 0;
  int  unknown = 0;

  task automatic report(input string name, input logic value);
    unknown++;
    if (unknown <= 10) begin
      $display("%.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(smp_ready)) report("smp_ready", smp_ready);
      if ($isunknown(dec_valid)) report("dec_valid", dec_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    if ($isunknown(smp_ready)) report("smp_ready at the end of reset", smp_ready);
    if ($isunknown(dec_valid)) report("dec_valid at the end of reset", dec_valid);
    if ($isunknown(ring_out_valid)) report("ring_out_valid at the end of reset", ring_out_valid);
    checking = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    @(posedge core_clk);
    $display("reset x check: resets held %.1f ns, %0d core samples of smp_ready and dec_valid, %0d ring samples of ring_out_valid, %0d unknown",
             reset_ns, core_samples, ring_samples, unknown);
    if (unknown != 0 || core_samples == 0 || ring_samples == 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
