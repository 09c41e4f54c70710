`timescale 1ns/1ps

module msd_tile_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_SAMPLES = 576;
  localparam int BLOCK_DECISIONS = 512;
  localparam int RESET_CYCLES = 6;

  // The bench counts latency from the negedge that drives smp_first to the
  // negedge that shows the output. A receiving flop samples the output one
  // edge later, which makes these the 72nd edge after the edge that takes
  // smp_first and the 11th after the edge that takes sample 575.
  localparam int DECISION_LATENCY = 72;
  localparam int GRADIENT_LATENCY = BLOCK_SAMPLES - 1 + 11;

  // CLOCK AND RESET

  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  int edge_count = 0;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  // DUT

  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [7:0] smp_data = '0;
  logic tap_load = 1'b0;
  logic [9:0] tap_h0 = '0;
  logic [9:0] tap_h1 = '0;
  logic [7:0] cfg_t0 = '0;
  logic [7:0] cfg_t1 = '0;
  logic [2:0] cfg_bm_shift = '0;
  logic dec_valid;
  logic [1:0] dec_data;
  logic dec_last;
  logic grad_valid;
  logic [25:0] grad_h0;
  logic [25:0] grad_h1;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  msd_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .tap_load     (tap_load),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (cfg_t0),
    .cfg_t1       (cfg_t1),
    .cfg_bm_shift (cfg_bm_shift),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .grad_valid   (grad_valid),
    .grad_h0      (grad_h0),
    .grad_h1      (grad_h1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESULTS

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s", message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // CASE VECTORS

  string test_name;
  string case_name;
  string case_dir;
  int blocks;

  logic [31:0] count_mem [0:0];
  logic [11:0] blk_h0 [0:MAX_BLOCKS-1];
  logic [11:0] blk_h1 [0:MAX_BLOCKS-1];
  logic [8:0] blk_t0 [0:MAX_BLOCKS-1];
  logic [8:0] blk_t1 [0:MAX_BLOCKS-1];
  logic [4:0] blk_shift [0:MAX_BLOCKS-1];
  logic [16:0] gap_mem [0:MAX_BLOCKS-1];
  logic [31:0] grad0_mem [0:MAX_BLOCKS-1];
  logic [31:0] grad1_mem [0:MAX_BLOCKS-1];
  logic [8:0] sample_mem [0:MAX_BLOCKS*BLOCK_SAMPLES-1];
  logic [3:0] dec_mem [0:MAX_BLOCKS*BLOCK_DECISIONS-1];

  // Every array is filled with a value that no vector line can give, so that a
  // missing or short file shows up as a sentinel left in place.
  task automatic load_case();
    case_dir = {"tests/cases/", case_name, "/"};
    count_mem[0] = '0;
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      blk_h0[k] = '1;
      blk_h1[k] = '1;
      blk_t0[k] = '1;
      blk_t1[k] = '1;
      blk_shift[k] = '1;
      gap_mem[k] = '1;
      grad0_mem[k] = '1;
      grad1_mem[k] = '1;
    end
    for (int i = 0; i < MAX_BLOCKS * BLOCK_SAMPLES; i++)
      sample_mem[i] = '1;
    for (int i = 0; i < MAX_BLOCKS * BLOCK_DECISIONS; i++)
      dec_mem[i] = '1;

    $readmemh({case_dir, "count.hex"}, count_mem);
    blocks = int'(count_mem[0]);
    if ($isunknown(count_mem[0]) || blocks < 1 || blocks > MAX_BLOCKS) begin
      fail($sformatf("case %s: block count %0d unreadable or outside 1..%0d", case_name, blocks, MAX_BLOCKS));
      finish_run();
      wait (0);
    end

    $readmemh({case_dir, "blk_h0.hex"}, blk_h0);
    $readmemh({case_dir, "blk_h1.hex"}, blk_h1);
    $readmemh({case_dir, "blk_t0.hex"}, blk_t0);
    $readmemh({case_dir, "blk_t1.hex"}, blk_t1);
    $readmemh({case_dir, "blk_shift.hex"}, blk_shift);
    $readmemh({case_dir, "gap.hex"}, gap_mem);
    $readmemh({case_dir, "grad0.hex"}, grad0_mem);
    $readmemh({case_dir, "grad1.hex"}, grad1_mem);
    $readmemh({case_dir, "samples.hex"}, sample_mem);
    $readmemh({case_dir, "dec.hex"}, dec_mem);

    for (int k = 0; k < blocks; k++) begin
      if ((blk_h0[k] > 12'h3ff) || (blk_h1[k] > 12'h3ff) || $isunknown({blk_h0[k], blk_h1[k]}))
        fail($sformatf("case %s: taps of block %0d missing", case_name, k));
      if ((blk_t0[k] > 9'hff) || (blk_t1[k] > 9'hff) || (blk_shift[k] > 5'h7) || $isunknown({blk_t0[k], blk_t1[k], blk_shift[k]}))
        fail($sformatf("case %s: target of block %0d missing", case_name, k));
      if ((gap_mem[k] > 17'hffff) || $isunknown(gap_mem[k]))
        fail($sformatf("case %s: gap of block %0d missing", case_name, k));
      if ((grad0_mem[k] > 32'h0fffffff) || (grad1_mem[k] > 32'h0fffffff) || $isunknown({grad0_mem[k], grad1_mem[k]}))
        fail($sformatf("case %s: gradient of block %0d missing", case_name, k));
    end
    for (int i = 0; i < blocks * BLOCK_SAMPLES; i++)
      if ((sample_mem[i] > 9'hff) || $isunknown(sample_mem[i])) begin
        fail($sformatf("case %s: samples.hex ends before line %0d", case_name, i + 1));
        break;
      end
    for (int i = 0; i < blocks * BLOCK_DECISIONS; i++)
      if ((dec_mem[i] > 4'h3) || $isunknown(dec_mem[i])) begin
        fail($sformatf("case %s: dec.hex ends before line %0d or holds a value above 3", case_name, i + 1));
        break;
      end
    if (errors != 0) begin
      finish_run();
      wait (0);
    end
    $display("case %s: %0d blocks", case_name, blocks);
  endtask

  function automatic logic [25:0] expected_grad(input int which, input int k);
    return (which == 0) ? grad0_mem[k][25:0] : grad1_mem[k][25:0];
  endfunction

  // STIMULUS

  typedef enum int {TAP_EARLY, TAP_LATE, TAP_MIDDLE, TAP_RANDOM, TAP_SAME_CYCLE} tap_mode_t;

  tap_mode_t tap_mode = TAP_LATE;
  int first_edge [0:MAX_BLOCKS-1];  // edge count at the negedge that drives smp_first
  int started = 0;
  bit reset_window = 1'b0;
  bit checking = 1'b0;
  int lead_cycles = 0;        // idle cycles before block 0
  int tail_cycles = 0;        // idle cycles after the last block
  bit stray_samples = 1'b0;   // idle cycles carry valid samples without smp_first

  // Inputs outside their qualifying cycle get random values, so that a tile
  // reading cfg_*, tap_h* or smp_data out of turn decides wrongly.
  task automatic drive_idle();
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
    smp_data <= 8'($urandom);
    tap_load <= 1'b0;
    tap_h0 <= 10'($urandom);
    tap_h1 <= 10'($urandom);
    cfg_t0 <= 8'($urandom);
    cfg_t1 <= 8'($urandom);
    cfg_bm_shift <= 3'($urandom);
  endtask

  // Plays blocks 0 to count-1 from the next negedge, with cycle 0 left for
  // block 0's tap write in every mode. With stop_block >= 0 it returns at the
  // negedge that would drive cycle stop_cycle of that block, counted from its
  // smp_first, which may lie past its last sample.
  task automatic play(input int count, input int stop_block, input int stop_cycle);
    int first_at [0:MAX_BLOCKS-1];
    int unsigned tap_writes [int];
    int t;
    int low;
    int high;
    int at;
    int block;
    int sample;
    int end_at;

    t = 1 + lead_cycles;
    for (int k = 0; k < count; k++) begin
      t += int'(gap_mem[k]);
      first_at[k] = t;
      t += BLOCK_SAMPLES;
    end
    end_at = t + tail_cycles;
    if ((stop_block >= 0) && (first_at[stop_block] + stop_cycle >= end_at))
      end_at = first_at[stop_block] + stop_cycle + 1;

    for (int k = 0; k < count; k++) begin
      low = (k == 0) ? 0 : first_at[k-1] + 1;
      high = first_at[k] - 1;
      case (tap_mode)
        TAP_EARLY:
          at = low;
        TAP_LATE:
          at = high;
        TAP_MIDDLE:
          at = (low + high) / 2;
        TAP_SAME_CYCLE:
          at = (k == 0) ? low : first_at[k-1];
        default: begin
          at = low + int'($urandom_range(high - low));
          for (int extra = low; extra < at; extra++)
            if ($urandom_range(15) == 0)
              tap_writes[extra] = 20'($urandom);
        end
      endcase
      tap_writes[at] = {blk_h1[k][9:0], blk_h0[k][9:0]};
    end

    block = 0;
    for (int c = 0; c < end_at; c++) begin
      @(negedge core_clk);
      drive_idle();
      if ((stop_block >= 0) && (c == first_at[stop_block] + stop_cycle))
        return;
      if ((block < count) && (c >= first_at[block] + BLOCK_SAMPLES))
        block++;
      if ((block < count) && (c >= first_at[block])) begin
        sample = c - first_at[block];
        smp_valid <= 1'b1;
        smp_data <= sample_mem[block * BLOCK_SAMPLES + sample][7:0];
        if (sample == 0) begin
          smp_first <= 1'b1;
          cfg_t0 <= blk_t0[block][7:0];
          cfg_t1 <= blk_t1[block][7:0];
          cfg_bm_shift <= blk_shift[block][2:0];
          first_edge[block] = edge_count;
          started = block + 1;
          reset_window = 1'b0;
        end
      end
      else if (stray_samples)
        smp_valid <= 1'b1;
      if (tap_writes.exists(c)) begin
        tap_load <= 1'b1;
        tap_h0 <= tap_writes[c][9:0];
        tap_h1 <= tap_writes[c][19:10];
      end
    end
    @(negedge core_clk);
    drive_idle();
  endtask

  // The tile registers core_rst_n like every other input, so its logic enters
  // and leaves reset one edge after the pin. Called at a negedge, this drives
  // the pin low for the given number of edges and returns at the negedge
  // before the first edge at which the tile is out of reset. No valid output
  // may show from the second edge in reset until the next block starts.
  task automatic apply_reset(input int cycles);
    core_rst_n <= 1'b0;
    for (int c = 1; c <= cycles; c++) begin
      @(negedge core_clk);
      drive_idle();
      if (c >= 2) begin
        checking = 1'b1;
        reset_window = 1'b1;
      end
    end
    core_rst_n <= 1'b1;
  endtask

  // CHECKS

  int dec_count = 0;
  int grad_count = 0;
  int dec_latency = -1;
  int grad_latency = -1;
  int block_dec_edge [0:MAX_BLOCKS-1];

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({dec_valid, grad_valid}))
        fail($sformatf("edge %0d: dec_valid %b grad_valid %b unknown after reset", edge_count, dec_valid, grad_valid));
      if (reset_window && (dec_valid || grad_valid))
        fail($sformatf("edge %0d: dec_valid %b grad_valid %b in or right after reset", edge_count, dec_valid, grad_valid));

      if (dec_valid === 1'b1)
        check_decision();
      if (grad_valid === 1'b1)
        check_gradient();
    end
  end

  task automatic check_decision();
    int block;
    int index;
    logic expected_last;

    block = dec_count / BLOCK_DECISIONS;
    index = dec_count % BLOCK_DECISIONS;
    if (dec_count >= blocks * BLOCK_DECISIONS) begin
      fail($sformatf("edge %0d: decision %0d beyond the case's %0d", edge_count, dec_count, blocks * BLOCK_DECISIONS));
      dec_count++;
      return;
    end
    if (block >= started) begin
      fail($sformatf("edge %0d: decision of block %0d before its first sample", edge_count, block));
      dec_count++;
      return;
    end

    expected_last = (index == BLOCK_DECISIONS - 1);
    if ((dec_data !== dec_mem[dec_count][1:0]) || (dec_last !== expected_last))
      fail($sformatf("case %s block %0d decision %0d (d[%0d]) edge %0d: expected %0d last %b, seen %0d last %b",
                     case_name, block, index, index + 32, edge_count, dec_mem[dec_count][1:0], expected_last, dec_data, dec_last));

    if (index == 0) begin
      block_dec_edge[block] = edge_count;
      dec_latency = edge_count - first_edge[block];
      if (dec_latency != DECISION_LATENCY)
        fail($sformatf("block %0d: d[32] %0d cycles after smp_first, expected %0d", block, dec_latency, DECISION_LATENCY));
    end
    else if (edge_count != block_dec_edge[block] + index)
      fail($sformatf("block %0d decision %0d at edge %0d, not on consecutive cycles after edge %0d",
                     block, index, edge_count, block_dec_edge[block]));
    dec_count++;
  endtask

  task automatic check_gradient();
    if (grad_count >= blocks) begin
      fail($sformatf("edge %0d: gradient %0d beyond the case's %0d blocks", edge_count, grad_count, blocks));
      grad_count++;
      return;
    end
    if ((grad_h0 !== expected_grad(0, grad_count)) || (grad_h1 !== expected_grad(1, grad_count)))
      fail($sformatf("case %s block %0d gradient edge %0d: expected G0 %0d G1 %0d, seen G0 %0d G1 %0d",
                     case_name, grad_count, edge_count,
                     $signed(expected_grad(0, grad_count)), $signed(expected_grad(1, grad_count)),
                     $signed(grad_h0), $signed(grad_h1)));
    grad_latency = edge_count - first_edge[grad_count];
    if (grad_latency != GRADIENT_LATENCY)
      fail($sformatf("block %0d: gradient %0d cycles after smp_first, expected %0d", grad_count, grad_latency, GRADIENT_LATENCY));
    grad_count++;
  endtask

  // Waits for every decision and gradient, then watches a quiet stretch for
  // anything extra. The stretch is over 1,024 cycles long, so a sample counter
  // that wraps while idle shows.
  task automatic drain();
    int waited;

    waited = 0;
    while (((dec_count < blocks * BLOCK_DECISIONS) || (grad_count < blocks)) && (waited < 4000)) begin
      @(negedge core_clk);
      waited++;
    end
    if (dec_count < blocks * BLOCK_DECISIONS)
      fail($sformatf("case %s: %0d of %0d decisions seen", case_name, dec_count, blocks * BLOCK_DECISIONS));
    if (grad_count < blocks)
      fail($sformatf("case %s: %0d of %0d gradients seen", case_name, grad_count, blocks));
    repeat (1100) @(negedge core_clk);
  endtask

  // CASE CHECKS
  // A run is only worth its name if its vectors can show the fault it is for.

  task automatic require_back_to_back();
    for (int k = 1; k < blocks; k++)
      if (gap_mem[k] != 0)
        fail($sformatf("case %s: block %0d has a gap of %0d, the run needs none", case_name, k, gap_mem[k]));
    if (blocks < 4)
      fail($sformatf("case %s: %0d blocks, the run needs at least 4", case_name, blocks));
  endtask

  task automatic require_tap_changes();
    int changes;

    changes = 0;
    for (int k = 1; k < blocks; k++)
      if ({blk_h0[k], blk_h1[k]} != {blk_h0[k-1], blk_h1[k-1]})
        changes++;
    if (changes < 2)
      fail($sformatf("case %s: taps change at %0d block boundaries, the run needs 2 or more", case_name, changes));
  endtask

  // The gradient stage runs behind the filter, so a block that follows with a
  // new target shows whether it kept the old block's references.
  task automatic require_target_changes();
    int changes;

    changes = 0;
    for (int k = 1; k < blocks; k++)
      if ((gap_mem[k] == 0) && ({blk_t0[k], blk_t1[k], blk_shift[k]} != {blk_t0[k-1], blk_t1[k-1], blk_shift[k-1]}))
        changes++;
    if (changes < 2)
      fail($sformatf("case %s: %0d back-to-back blocks with a new target, the run needs 2 or more", case_name, changes));
  endtask

  // A 20-bit gradient port wraps at 2^19, so the case must reach it.
  task automatic require_large_gradient();
    logic signed [25:0] value;
    bit reached;

    reached = 1'b0;
    for (int k = 0; k < blocks; k++) begin
      value = $signed(expected_grad(0, k));
      if ((value >= 26'sd524288) || (value < -26'sd524288))
        reached = 1'b1;
      value = $signed(expected_grad(1, k));
      if ((value >= 26'sd524288) || (value < -26'sd524288))
        reached = 1'b1;
    end
    if (!reached)
      fail($sformatf("case %s: no gradient reaches 2^19 in magnitude", case_name));
  endtask

  // THROUGHPUT
  // Decisions from the first of block 1 to the first of the last block, over
  // the cycles between them, after the pipeline has filled.
  task automatic report_throughput();
    real figure;

    if (blocks < 3) begin
      fail("throughput needs 3 or more blocks");
      return;
    end
    if (dec_count < blocks * BLOCK_DECISIONS) begin
      fail("throughput not measured, decisions are missing");
      return;
    end
    figure = real'(BLOCK_DECISIONS * (blocks - 2)) / real'(block_dec_edge[blocks-1] - block_dec_edge[1]);
    $display("FIGURE symbols_per_tile_cycle %0.3f", figure);
    if (figure < 0.88)
      fail($sformatf("sustained %0.3f symbols per tile cycle, under 0.88", figure));
  endtask

  // WATCHDOG

  int watchdog_edges = 400000;

  always @(posedge core_clk)
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: %0d cycles, %0d decisions and %0d gradients seen", edge_count, dec_count, grad_count));
      finish_run();
    end

  `include "msd_tile_checks.svh"

  // RUNS

  int unsigned seed;

  initial begin
    reset_window = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "smoke":          case_name = "tile_smoke";
      "back_to_back":   case_name = "tile_back_to_back";
      "tap_error":      case_name = "tile_tap_error";
      "random_cfg":     case_name = "tile_random_cfg";
      "target_steps":   case_name = "tile_target_steps";
      "tap_same_cycle": case_name = "tile_target_steps";
      "long_gaps":      case_name = "tile_long_gaps";
      "silence":        case_name = "tile_silence";
      "reset_mid":      case_name = "tile_random_cfg";
      "reset_late":     case_name = "tile_random_cfg";
      "no_first":       case_name = "tile_long_gaps";
      "start_state":    case_name = "tile_start_state";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
        wait (0);
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    load_case();

    watchdog_edges = 4 * blocks * (BLOCK_SAMPLES + 100) + 20000;
    for (int k = 0; k < blocks; k++)
      watchdog_edges += int'(gap_mem[k]);

    // Every run makes its first access in the first cycle after the reset.
    drive_idle();
    @(negedge core_clk);
    apply_reset(RESET_CYCLES);

    case (test_name)
      "smoke": begin
        tap_mode = TAP_LATE;
        play(blocks, -1, 0);
        drain();
      end

      "back_to_back": begin
        require_back_to_back();
        tap_mode = TAP_EARLY;
        play(blocks, -1, 0);
        drain();
        report_throughput();
      end

      "tap_error": begin
        require_large_gradient();
        tap_mode = TAP_MIDDLE;
        play(blocks, -1, 0);
        drain();
      end

      "random_cfg": begin
        require_tap_changes();
        tap_mode = TAP_RANDOM;
        play(blocks, -1, 0);
        drain();
      end

      "target_steps": begin
        require_back_to_back();
        require_target_changes();
        tap_mode = TAP_RANDOM;
        play(blocks, -1, 0);
        drain();
      end

      // The pipeline empties in each long gap, so its clock gate closes and
      // opens again with the same latency.
      "long_gaps": begin
        tap_mode = TAP_LATE;
        play(blocks, -1, 0);
        drain();
      end

      // With every sample 0 all paths tie, so the decisions follow from the
      // loop's start state and the tie rule alone.
      "silence": begin
        tap_mode = TAP_MIDDLE;
        play(blocks, -1, 0);
        drain();
      end

      // Block k+1's taps are written in block k's smp_first cycle, so block k
      // must still run on the taps written before it.
      "tap_same_cycle": begin
        require_tap_changes();
        tap_mode = TAP_SAME_CYCLE;
        play(blocks, -1, 0);
        drain();
      end

      // Block 1 is cut by the reset at sample 300, before its gradient term 543.
      // The case then runs again from block 0, with its taps written in the
      // first cycle after the reset.
      "reset_mid": begin
        if (blocks < 2)
          fail("reset_mid needs 2 or more blocks");
        tap_mode = TAP_RANDOM;
        play(2, 1, 300);
        if (dec_count < BLOCK_DECISIONS + 100)
          fail($sformatf("reset_mid: %0d decisions before the reset, expected block 0 and part of block 1", dec_count));
        if (grad_count != 1)
          fail($sformatf("reset_mid: %0d gradients before the reset, expected 1", grad_count));
        apply_reset(RESET_CYCLES);
        dec_count = 0;
        grad_count = 0;
        started = 0;
        tap_mode = TAP_EARLY;
        play(blocks, -1, 0);
        drain();
      end

      "reset_late":
        run_reset_late();

      "no_first":
        run_no_first();

      "start_state":
        run_start_state();

      default: ;
    endcase

    $display("%s: %0d decisions and %0d gradients compared, decision latency %0d, gradient latency %0d",
             test_name, dec_count, grad_count, dec_latency, grad_latency);
    finish_run();
  end

endmodule
