  // OUTPUT HOLD RULES

  logic reset_taken = 1'b0;  // the tile's own register on core_rst_n
  bit reset_edge = 1'b0;
  bit first_taken = 1'b0;
  int firsts_taken = 0;       // blocks started since the reset

  always @(posedge core_clk) begin
    reset_taken <= core_rst_n;
    reset_edge <= !reset_taken;
    first_taken <= smp_valid && smp_first;
    if (!reset_taken)
      firsts_taken <= 0;
    else if (smp_valid && smp_first)
      firsts_taken <= firsts_taken + 1;
  end

  // grad_h0 and grad_h1 keep block b's gradient from its grad_valid cycle
  // until the edge that takes block b+1's smp_first. With a short gap that
  // edge comes first, and nothing is held. The value left by a reset is held
  // the same way until the first block's smp_first. The check ends at the
  // first edge at which the tile's logic is in reset.
  bit gradient_held = 1'b0;
  int gradients_seen = 0;
  logic [25:0] held_h0;
  logic [25:0] held_h1;

  always @(negedge core_clk) begin
    if (reset_edge) begin
      gradient_held = 1'b1;
      gradients_seen = 0;
      held_h0 = grad_h0;
      held_h1 = grad_h1;
    end
    else if (first_taken)
      gradient_held = 1'b0;
    else if (gradient_held && ((grad_h0 !== held_h0) || (grad_h1 !== held_h1)))
      fail($sformatf("edge %0d: grad_h0 %0d grad_h1 %0d moved from %0d %0d before the next smp_first",
                     edge_count, $signed(grad_h0), $signed(grad_h1), $signed(held_h0), $signed(held_h1)));

    if (grad_valid === 1'b1) begin
      gradient_held = (firsts_taken <= gradients_seen + 1);
      gradients_seen++;
      held_h0 = grad_h0;
      held_h1 = grad_h1;
    end

    if (checking && (dec_last === 1'b1) && (dec_valid !== 1'b1))
      fail($sformatf("edge %0d: dec_last without dec_valid", edge_count));
  end

  // BLOCKS FROM A SECOND CASE

  logic [31:0] side_count [0:0];
  logic [11:0] side_h0 [0:MAX_BLOCKS-1];
  logic [11:0] side_h1 [0:MAX_BLOCKS-1];
  logic [8:0] side_t0 [0:MAX_BLOCKS-1];
  logic [8:0] side_t1 [0:MAX_BLOCKS-1];
  logic [4:0] side_shift [0:MAX_BLOCKS-1];
  logic [16:0] side_gap [0:MAX_BLOCKS-1];
  logic [31:0] side_grad0 [0:MAX_BLOCKS-1];
  logic [31:0] side_grad1 [0:MAX_BLOCKS-1];
  logic [8:0] side_samples [0:MAX_BLOCKS*BLOCK_SAMPLES-1];
  logic [3:0] side_dec [0:MAX_BLOCKS*BLOCK_DECISIONS-1];

  // Appends block k of another case to the blocks played. The side arrays get
  // the same sentinels as the main ones, so a short file shows.
  task automatic append_block(input string name, input int k);
    string folder;
    int at;

    folder = {"tests/cases/", name, "/"};
    side_count[0] = '0;
    for (int j = 0; j < MAX_BLOCKS; j++) begin
      side_h0[j] = '1;
      side_h1[j] = '1;
      side_t0[j] = '1;
      side_t1[j] = '1;
      side_shift[j] = '1;
      side_gap[j] = '1;
      side_grad0[j] = '1;
      side_grad1[j] = '1;
    end
    for (int i = 0; i < MAX_BLOCKS * BLOCK_SAMPLES; i++)
      side_samples[i] = '1;
    for (int i = 0; i < MAX_BLOCKS * BLOCK_DECISIONS; i++)
      side_dec[i] = '1;

    $readmemh({folder, "count.hex"}, side_count);
    $readmemh({folder, "blk_h0.hex"}, side_h0);
    $readmemh({folder, "blk_h1.hex"}, side_h1);
    $readmemh({folder, "blk_t0.hex"}, side_t0);
    $readmemh({folder, "blk_t1.hex"}, side_t1);
    $readmemh({folder, "blk_shift.hex"}, side_shift);
    $readmemh({folder, "gap.hex"}, side_gap);
    $readmemh({folder, "grad0.hex"}, side_grad0);
    $readmemh({folder, "grad1.hex"}, side_grad1);
    $readmemh({folder, "samples.hex"}, side_samples);
    $readmemh({folder, "dec.hex"}, side_dec);

    if ($isunknown(side_count[0]) || (k >= int'(side_count[0])) || (blocks >= MAX_BLOCKS)) begin
      fail($sformatf("case %s: no block %0d to append, or no room after %0d blocks", name, k, blocks));
      finish_run();
      wait (0);
    end
    if ((side_h0[k] > 12'h3ff) || (side_h1[k] > 12'h3ff) || (side_t0[k] > 9'hff) || (side_t1[k] > 9'hff)
        || (side_shift[k] > 5'h7) || (side_gap[k] > 17'hffff)
        || (side_grad0[k] > 32'h0fffffff) || (side_grad1[k] > 32'h0fffffff))
      fail($sformatf("case %s: block %0d has a missing entry", name, k));
    for (int i = 0; i < BLOCK_SAMPLES; i++)
      if (side_samples[k * BLOCK_SAMPLES + i] > 9'hff) begin
        fail($sformatf("case %s: samples.hex is short for block %0d", name, k));
        break;
      end
    for (int i = 0; i < BLOCK_DECISIONS; i++)
      if (side_dec[k * BLOCK_DECISIONS + i] > 4'h3) begin
        fail($sformatf("case %s: dec.hex is short for block %0d", name, k));
        break;
      end
    if (errors != 0) begin
      finish_run();
      wait (0);
    end

    at = blocks;
    blk_h0[at] = side_h0[k];
    blk_h1[at] = side_h1[k];
    blk_t0[at] = side_t0[k];
    blk_t1[at] = side_t1[k];
    blk_shift[at] = side_shift[k];
    gap_mem[at] = side_gap[k];
    grad0_mem[at] = side_grad0[k];
    grad1_mem[at] = side_grad1[k];
    for (int i = 0; i < BLOCK_SAMPLES; i++)
      sample_mem[at * BLOCK_SAMPLES + i] = side_samples[k * BLOCK_SAMPLES + i];
    for (int i = 0; i < BLOCK_DECISIONS; i++)
      dec_mem[at * BLOCK_DECISIONS + i] = side_dec[k * BLOCK_DECISIONS + i];
    blocks++;
    watchdog_edges += 4 * (BLOCK_SAMPLES + 100) + int'(side_gap[k]);
    $display("case %s: block %0d played as block %0d", name, k, at);
  endtask

  // CASE CHECKS FOR THE RULE RUNS

  // A block counter that wraps instead of stopping shows only after 1,024
  // cycles without a block.
  task automatic require_long_gap();
    bit found;

    found = 1'b0;
    for (int k = 0; k < blocks; k++)
      if (gap_mem[k] > 1024)
        found = 1'b1;
    if (!found)
      fail($sformatf("case %s: no gap longer than 1024 cycles", case_name));
  endtask

  function automatic bit silent_block(input int k);
    for (int i = 0; i < BLOCK_SAMPLES; i++)
      if (sample_mem[k * BLOCK_SAMPLES + i] != 9'h000)
        return 1'b0;
    return 1'b1;
  endfunction

  // A silent block decides only from the start state. After another silent
  // block it shows a stale previous symbol, and after a loud last sample with
  // a large h1 it shows a stale y[-1].
  task automatic require_start_sensitive();
    int after_silent;
    int after_loud;
    int last;

    after_silent = 0;
    after_loud = 0;
    for (int k = 1; k < blocks; k++) begin
      if (!silent_block(k))
        continue;
      last = int'($signed(sample_mem[k * BLOCK_SAMPLES - 1][7:0]));
      if (silent_block(k - 1))
        after_silent++;
      else if (((last >= 40) || (last <= -40)) && ($signed(blk_h1[k][9:0]) >= 256 || $signed(blk_h1[k][9:0]) <= -256))
        after_loud++;
    end
    if ((after_silent < 2) || (after_loud < 2))
      fail($sformatf("case %s: %0d silent blocks after silent ones and %0d after a loud last sample, the run needs 2 of each",
                     case_name, after_silent, after_loud));
  endtask

  // RULE RUNS

  // Valid samples without smp_first come after the reset, in every gap and
  // after the last block. None of them may be decided or reach a gradient.
  task automatic run_no_first();
    require_long_gap();
    lead_cycles = 1100;
    tail_cycles = 1100;
    stray_samples = 1'b1;
    tap_mode = TAP_RANDOM;
    play(blocks, -1, 0);
    drain();
  endtask

  // Silent blocks follow silent and loud ones back to back, so a start state
  // left from the block before changes every decision of the block.
  task automatic run_start_state();
    append_block("tile_tap_error", 0);
    append_block(case_name, 1);
    append_block("tile_tap_error", 1);
    append_block(case_name, 3);
    require_back_to_back();
    require_start_sensitive();
    tap_mode = TAP_RANDOM;
    play(blocks, -1, 0);
    drain();
  endtask

  // Block 1 is cut by a reset three cycles after its last sample, before
  // d[543], and then nine cycles after it, after d[543] but before the edge
  // that would set grad_valid. Neither cut block may give dec_last or a
  // gradient.
  task automatic cut_block(input int cycle, input int low_count, input int high_count);
    play(2, 1, cycle);
    apply_reset(RESET_CYCLES);
    if ((dec_count < low_count) || (dec_count > high_count))
      fail($sformatf("reset at cycle %0d of block 1: %0d decisions, expected %0d to %0d",
                     cycle, dec_count, low_count, high_count));
    if (grad_count != 1)
      fail($sformatf("reset at cycle %0d of block 1: %0d gradients, expected 1", cycle, grad_count));
    dec_count = 0;
    grad_count = 0;
    started = 0;
  endtask

  task automatic run_reset_late();
    if (blocks < 2)
      fail("reset_late needs 2 or more blocks");
    tap_mode = TAP_RANDOM;
    cut_block(BLOCK_SAMPLES + 2, BLOCK_DECISIONS + 500, 2 * BLOCK_DECISIONS - 1);
    cut_block(BLOCK_SAMPLES + 8, 2 * BLOCK_DECISIONS, 2 * BLOCK_DECISIONS);
    play(blocks, -1, 0);
    drain();
  endtask
