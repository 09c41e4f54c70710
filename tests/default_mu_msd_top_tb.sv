`timescale 1ns / 1ps
module default_mu_msd_top_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;   // the clocks are asynchronous
  localparam real RESET_NS = 100.0;
  localparam real NOISE_SIGMA = 3.0;
  localparam real MAIN_LEVEL = 32.0;
  localparam real PI = 3.14159265358979;
  localparam int  BLOCK_DECISIONS = 512;
  localparam int  DECISION_OFFSET = 32;
  localparam int  LANES = 16;
  localparam int  REPORT_BLOCKS = 50;

  // SETTINGS
  real core_period = 1.176;
  real gain = 1.05;
  real post_cursor = 8.0;
  int  seed = 1;
  int  blocks = 700;
  int  first_block = 300;
  int  allowed_errors = 0;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [127:0] smp_data = '0;
  logic         dec_valid;
  logic [31:0]  dec_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [4:0]   ring_id = 5'd3;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  msd_top dut (.*);

  // CLOCKS
  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // CHANNEL
  logic [63:0] random_state;
  logic [1:0]  symbols[$];                // a[n] of every sample sent
  int          previous_symbol = 0;       // a[-1]

  function automatic logic [63:0] next_random();
    logic [63:0] value;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    value = random_state;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic real next_gaussian();
    real u1;
    real u2;
    u1 = (real'(next_random() >> 11) + 1.0) / 9007199254740992.0;
    u2 = real'(next_random() >> 11) / 9007199254740992.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic logic [7:0] next_sample();
    int  symbol;
    real value;
    int  rounded;
    symbol = int'(next_random() >> 62);
    value = gain * (MAIN_LEVEL * (2 * symbol - 3) + post_cursor * (2 * previous_symbol - 3))
            + NOISE_SIGMA * next_gaussian();
    rounded = int'(value);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    symbols.push_back(symbol[1:0]);
    previous_symbol = symbol;
    return rounded[7:0];
  endfunction

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[8 * lane +: 8] = next_sample();
    end
    return word;
  endfunction

  // DECISIONS
  bit running = 1'b0;
  bit timed_out = 1'b0;
  int cycles = 0;
  int timeout_cycles;
  int total_decisions;
  int decided = 0;
  int unknown_valid = 0;
  int unknown_decisions = 0;
  int early_decisions = 0;
  int wrong_in_block[];

  always @(negedge core_clk) begin
    if (running && !timed_out && decided < total_decisions) begin
      cycles++;
      if (cycles > timeout_cycles) begin
        timed_out = 1'b1;
      end

      if ($isunknown(dec_valid)) begin
        unknown_valid++;
      end else if (dec_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (decided < total_decisions) begin
            logic [1:0] decision;
            int         sample;
            decision = dec_data[2 * lane +: 2];
            sample = decided + DECISION_OFFSET;
            if ($isunknown(decision)) unknown_decisions++;
            if (sample >= symbols.size()) begin
              early_decisions++;
              wrong_in_block[decided / BLOCK_DECISIONS]++;
            end else if (decision !== symbols[sample]) begin
              wrong_in_block[decided / BLOCK_DECISIONS]++;
            end
            decided++;
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge and smp_ready is read there, since it
  // only changes at the rising edge. A word stays on smp_data until a rising
  // edge has seen smp_ready high.
  int words_sent = 0;

  initial begin
    bit taken;

    void'($value$plusargs("gain=%f", gain));
    void'($value$plusargs("post_cursor=%f", post_cursor));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("first_block=%d", first_block));
    void'($value$plusargs("allowed_errors=%d", allowed_errors));
    random_state = 64'(seed);
    total_decisions = blocks * BLOCK_DECISIONS;
    timeout_cycles = 72 * blocks + 10000;
    wrong_in_block = new[blocks];
    foreach (wrong_in_block[block]) wrong_in_block[block] = 0;
    $display("default step: core period %.3f ns, gain %.3f, post-cursor %.2f, seed %0d, blocks %0d, checked from block %0d, %0d wrong allowed",
             core_period, gain, post_cursor, seed, blocks, first_block, allowed_errors);

    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    smp_valid = 1'b1;
    smp_data = next_word();
    running = 1'b1;

    while (decided < total_decisions && !timed_out) begin
      taken = smp_ready;
      @(negedge core_clk);
      if (taken) begin
        words_sent++;
        smp_data = next_word();
      end
    end

    finish_run();
  end

  // RESULTS
  task automatic finish_run();
    int    checked_wrong;
    int    group_wrong;
    string reason;

    checked_wrong = 0;
    for (int start = 0; start < blocks; start += REPORT_BLOCKS) begin
      int last;
      last = (start + REPORT_BLOCKS < blocks) ? start + REPORT_BLOCKS - 1 : blocks - 1;
      group_wrong = 0;
      for (int block = start; block <= last; block++) begin
        group_wrong += wrong_in_block[block];
      end
      $display("default step: blocks %0d to %0d: %0d wrong", start, last, group_wrong);
    end
    for (int block = first_block; block < blocks; block++) begin
      checked_wrong += wrong_in_block[block];
    end
    $display("default step: %0d words taken in %0d core cycles, %0d of %0d decisions",
             words_sent, cycles, decided, total_decisions);
    $display("default step: blocks %0d to %0d: %0d wrong of %0d symbols (%0d unknown, %0d ahead of their sample)",
             first_block, blocks - 1, checked_wrong, (blocks - first_block) * BLOCK_DECISIONS,
             unknown_decisions, early_decisions);

    reason = "";
    if (first_block < 0 || first_block >= blocks) begin
      reason = $sformatf("no block to check (first block %0d of %0d)", first_block, blocks);
    end else if (timed_out) begin
      reason = $sformatf("time-out after %0d core cycles with %0d of %0d decisions", cycles, decided, total_decisions);
    end else if (unknown_valid != 0) begin
      reason = $sformatf("dec_valid unknown in %0d cycles", unknown_valid);
    end else if (checked_wrong > allowed_errors) begin
      reason = $sformatf("%0d wrong symbols in blocks %0d to %0d, %0d allowed",
                         checked_wrong, first_block, blocks - 1, allowed_errors);
    end

    // The simulator prints its own lines behind $fatal, so $error sets the
    // exit status and the verdict stays the last line.
    if (reason == "") begin
      $display("BENCH PASS");
    end else begin
      $error("%s", reason);
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endtask

endmodule
