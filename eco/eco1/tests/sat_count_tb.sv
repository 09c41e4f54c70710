// Unit bench for the saturating clip count of the LMS tap update.
`timescale 1ns/1ps

module sat_count_tb;

  localparam int NUM_TILES = 16;  // the top's default
  localparam int VERSIONS = 32;
  localparam int LOOKAHEAD = 16;  // step entries are written this many updates ahead
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
  localparam int CLIP_TARGET = int'(COUNT_LIMIT) + 400;  // 400 clips past the limit

  // CLOCK

  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT

  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic [NUM_TILES-1:0]    grad_valid = '0;
  logic [26*NUM_TILES-1:0] grad_h0 = '0;
  logic [26*NUM_TILES-1:0] grad_h1 = '0;
  logic                    cfg_valid = 1'b0;
  logic [9:0]              cfg_tap_h0 = 10'd256;
  logic [9:0]              cfg_tap_h1 = 10'd0;
  logic                    block_decided = 1'b0;
  logic [4:0]              block_index = '0;
  logic [4:0]              block_mu = '0;
  logic                    block_freeze = 1'b0;
  logic                    tap_read = 1'b0;
  logic                    tap_read_init = 1'b0;
  logic [4:0]              tap_read_version = '0;
  logic                    status_init = 1'b0;
  logic [4:0]              status_version = '0;
  logic                    taps_ready;
  logic [9:0]              tap_h0;
  logic [9:0]              tap_h1;
  logic [7:0]              versions_done;
  logic [9:0]              st_tap_h0;
  logic [9:0]              st_tap_h1;
  logic [15:0]             st_sat_count;

  lms_update dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grad_valid       (grad_valid),
    .grad_h0          (grad_h0),
    .grad_h1          (grad_h1),
    .cfg_valid        (cfg_valid),
    .cfg_tap_h0       (cfg_tap_h0),
    .cfg_tap_h1       (cfg_tap_h1),
    .block_decided    (block_decided),
    .block_index      (block_index),
    .block_mu         (block_mu),
    .block_freeze     (block_freeze),
    .tap_read         (tap_read),
    .tap_read_init    (tap_read_init),
    .tap_read_version (tap_read_version),
    .status_init      (status_init),
    .status_version   (status_version),
    .taps_ready       (taps_ready),
    .tap_h0           (tap_h0),
    .tap_h1           (tap_h1),
    .versions_done    (versions_done),
    .st_tap_h0        (st_tap_h0),
    .st_tap_h1        (st_tap_h1),
    .st_sat_count     (st_sat_count)
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0d ns: %s", $time, message);
    if (errors >= 5)
      $finish;
  endfunction

  // REFERENCE TAPS AND STEP ENTRIES

  longint model_h0;
  longint model_h1;
  int     model_mu [VERSIONS];
  bit     model_freeze [VERSIONS];
  int     updates_sent;  // since the last reset
  int     clips_sent;  // clipping, unfrozen updates since the last reset, unsaturated

  function automatic longint rounded_step(input longint gradient, input int mu);
    return (((2 * gradient) >>> mu) + 1) >>> 1;
  endfunction

  function automatic bit out_of_range(input longint value);
    return value > 511 || value < -512;
  endfunction

  function automatic longint limit(input longint value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  // Applies one update to the reference and returns whether it counts.
  function automatic bit apply_update(input longint gradient_h0, input longint gradient_h1, input int entry);
    longint raw_h0;
    longint raw_h1;

    if (model_freeze[entry])
      return 1'b0;
    raw_h0 = model_h0 - rounded_step(gradient_h0, model_mu[entry]);
    raw_h1 = model_h1 - rounded_step(gradient_h1, model_mu[entry]);
    model_h0 = limit(raw_h0);
    model_h1 = limit(raw_h1);
    return out_of_range(raw_h0) || out_of_range(raw_h1);
  endfunction

  // COUNT CHECK
  // Every update moves versions_done and SAT_COUNT at the same edge, so the
  // count is compared in every cycle, against the updates taken so far.

  bit          pending [$];  // one entry per gradient sent: whether it counts
  bit          reset_seen = 1'b0;
  logic [7:0]  last_versions;
  logic [15:0] expected_count;
  bit          counted = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      if (versions_done !== last_versions) begin
        if (versions_done !== last_versions + 8'd1)
          fail($sformatf("versions_done moved from %0d to %0d", last_versions, versions_done));
        if (pending.size() == 0)
          fail("update with no gradient sent");
        else
          counted = pending.pop_front();
        if (counted && expected_count != COUNT_LIMIT)
          expected_count = expected_count + 16'd1;
        counted = 1'b0;
        last_versions = versions_done;
      end
      if (st_sat_count !== expected_count)
        fail($sformatf("st_sat_count %h, expected %h", st_sat_count, expected_count));
    end

    if (!rst_n) begin
      reset_seen = 1'b1;
      pending.delete();
      last_versions = 8'd0;
      expected_count = 16'd0;
    end
  end

  // DRIVERS

  function automatic logic [26*NUM_TILES-1:0] random_bus();
    logic [26*NUM_TILES-1:0] bus;

    for (int i = 0; i < 26 * NUM_TILES; i += 32)
      bus[i +: 32] = $urandom;
    return bus;
  endfunction

  function automatic longint clipping_gradient(input int mu);
    longint magnitude;

    magnitude = longint'($urandom_range(32'h01FF_FFFF, 32'd1024 << mu));
    if ($urandom_range(0, 63) == 0)
      return -longint'(32'h0200_0000);
    return $urandom_range(0, 1) == 1 ? magnitude : -magnitude;
  endfunction

  // The low bits below 2^mu round the step up by one at most, so the target
  // stops one short of -512 to stay in range.
  function automatic longint calm_gradient(input longint tap, input int mu);
    longint target;

    target = longint'($urandom_range(0, 1022)) - 511;
    return ((tap - target) <<< mu) + longint'($urandom_range(0, (1 << mu) - 1));
  endfunction

  bit release_due = 1'b0;  // the reset ends at the next falling edge

  task automatic idle_cycle();
    @(negedge clk);
    if (release_due) begin
      rst_n = 1'b1;
      cfg_valid = 1'b1;
      release_due = 1'b0;
    end
    grad_valid = '0;
    grad_h0 = random_bus();
    grad_h1 = random_bus();
    block_decided = 1'b0;
    block_index = 5'($urandom);
    if (rst_n) begin
      block_mu = 5'($urandom);
      block_freeze = 1'($urandom);
    end
  endtask

  // Sends the next update from its tile, and writes the step entry of the
  // update LOOKAHEAD later. shape: 0 calm, 1 h0 clips, 2 h1 clips, 3 both.
  task automatic send_update(input int shape, input int next_mu, input bit next_freeze);
    int     entry;
    int     tile;
    int     mu;
    longint gradient_h0;
    longint gradient_h1;

    idle_cycle();
    entry = updates_sent % VERSIONS;
    tile = updates_sent % NUM_TILES;
    mu = model_mu[entry];
    gradient_h0 = shape[0] ? clipping_gradient(mu) : calm_gradient(model_h0, mu);
    gradient_h1 = shape[1] ? clipping_gradient(mu) : calm_gradient(model_h1, mu);
    grad_valid[tile] = 1'b1;
    grad_h0[26*tile +: 26] = 26'(gradient_h0);
    grad_h1[26*tile +: 26] = 26'(gradient_h1);
    if (apply_update(gradient_h0, gradient_h1, entry)) begin
      pending.push_back(1'b1);
      clips_sent++;
    end
    else begin
      pending.push_back(1'b0);
    end

    entry = (updates_sent + LOOKAHEAD) % VERSIONS;
    block_decided = 1'b1;
    block_index = 5'(entry);
    block_mu = 5'(next_mu);
    block_freeze = next_freeze;
    model_mu[entry] = next_mu;
    model_freeze[entry] = next_freeze;
    updates_sent++;
  endtask

  // Every step entry loads block_mu and block_freeze while the reset is low.
  // The configuration set and the first gradient come in the first cycle after it.
  task automatic core_reset(input int mu, input bit freeze, input logic [9:0] init_h0, input logic [9:0] init_h1);
    idle_cycle();
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_tap_h0 = init_h0;
    cfg_tap_h1 = init_h1;
    block_mu = 5'(mu);
    block_freeze = freeze;
    repeat (RESET_CYCLES - 1)
      idle_cycle();
    release_due = 1'b1;

    model_h0 = longint'($signed(init_h0));
    model_h1 = longint'($signed(init_h1));
    for (int i = 0; i < VERSIONS; i++) begin
      model_mu[i] = mu;
      model_freeze[i] = freeze;
    end
    updates_sent = 0;
    clips_sent = 0;
  endtask

  task automatic drain_and_check_taps();
    int last;

    repeat (4)
      idle_cycle();
    last = (updates_sent + VERSIONS - 1) % VERSIONS;
    status_version = 5'(last);
    repeat (2)
      idle_cycle();
    if (versions_done !== 8'(updates_sent))
      fail($sformatf("versions_done %0d after %0d updates", versions_done, updates_sent));
    if (longint'($signed(st_tap_h0)) != model_h0 || longint'($signed(st_tap_h1)) != model_h1)
      fail($sformatf("version %0d reads h0 %0d h1 %0d, expected %0d %0d", last,
                     $signed(st_tap_h0), $signed(st_tap_h1), model_h0, model_h1));
  endtask

  function automatic int random_clip_shape();
    return $urandom_range(1, 3);
  endfunction

  // STIMULUS
  // One gradient is sent per cycle, from tiles 0 to 15 in turn, with steps large
  // enough that every update clips, so 65,535 clips take about 66,000 cycles.
  // Full traffic at the top level needs about 2.4 million cycles for the same count.

  initial begin
    core_reset(0, 1'b0, 10'sd100, -10'sd100);

    // clip on every update, past the limit
    while (clips_sent < CLIP_TARGET) begin
      send_update(random_clip_shape(), $urandom_range(0, 12), 1'b0);
      if ($urandom_range(0, 31) == 0)
        idle_cycle();
      if (clips_sent == 1000 || clips_sent == int'(COUNT_LIMIT) - 3)
        drain_and_check_taps();
    end
    if (updates_sent != clips_sent)
      fail($sformatf("%0d of %0d updates clipped", clips_sent, updates_sent));
    drain_and_check_taps();

    // calm and frozen updates at the limit
    for (int i = 0; i < 200; i++)
      send_update(i % 2 == 1 ? 0 : random_clip_shape(), $urandom_range(0, 12), 1'($urandom_range(0, 1)));
    drain_and_check_taps();
    if (st_sat_count !== COUNT_LIMIT)
      fail($sformatf("st_sat_count %h at the limit", st_sat_count));

    // core reset with updates in flight
    for (int i = 0; i < 20; i++)
      send_update(random_clip_shape(), 0, 1'b0);
    core_reset(0, 1'b1, -10'sd300, 10'sd400);
    if (st_sat_count !== 16'd0)
      fail($sformatf("st_sat_count %h after the core reset", st_sat_count));

    // count from 0 again among calm and frozen updates
    send_update(random_clip_shape(), 0, 1'b0);
    for (int i = 1; i < 400; i++)
      send_update($urandom_range(0, 3), $urandom_range(0, 12), $urandom_range(0, 3) == 0);
    drain_and_check_taps();
    if (clips_sent < 100 || clips_sent > updates_sent - 100)
      fail($sformatf("%0d clips in %0d mixed updates", clips_sent, updates_sent));
    if (st_sat_count !== 16'(clips_sent))
      fail($sformatf("st_sat_count %h after %0d clips", st_sat_count, clips_sent));

    $display("sat_count_tb: %0d clips counted after the reset", clips_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
