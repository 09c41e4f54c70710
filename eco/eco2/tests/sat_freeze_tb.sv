// Unit bench for the clip count of the LMS tap update under the LMS freeze.
`timescale 1ns/1ps

module sat_freeze_tb;

  localparam int NUM_TILES = 16;  // the top's default
  localparam int VERSIONS = 32;
  localparam int LOOKAHEAD = 16;  // step entries are written this many updates ahead
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 200000;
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

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0d ns: %s", $time, message);
  endfunction

  always @(posedge clk)
    if (errors >= 5)
      finish_run();

  // REFERENCE TAPS AND STEP ENTRIES

  longint model_h0;
  longint model_h1;
  int     model_mu [VERSIONS];
  bit     model_freeze [VERSIONS];
  int     updates_sent;  // since the last reset
  int     clips_sent;  // clipping updates on unfrozen entries since the last reset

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

  // Applies one update to the reference and returns whether it clipped.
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
  // The checker runs at each rising edge and sees the outputs of the edge
  // before. block_freeze changes only at falling edges, so the value captured
  // here is the one that edge sampled, and it is kept for the next pass.
  // While the freeze is sampled high the count is 0 after that edge, even
  // when a clipped update lands at the same edge.

  int          edge_count = 0;
  bit          pending [$];  // one entry per gradient sent: whether it clips
  int          sent_edge [$];  // the edge that samples each gradient
  bit          reset_seen = 1'b0;
  bit          freeze_sampled = 1'b0;  // block_freeze at the edge before
  bit          freeze_before = 1'b0;  // and at the edge before that
  logic [7:0]  last_versions;
  logic [15:0] expected_count;
  bit          counted;
  int          latency = 0;  // edges from a gradient to its update, last seen
  int          clips_frozen = 0;  // clipped updates landing while frozen
  int          clips_at_rise = 0;  // clipped updates landing at the freeze's first edge
  int          clips_at_fall = 0;  // clipped updates landing at the first edge after it
  int          clips_counted = 0;  // clipped updates counted since the last reset
  int          clips_since_clear = 0;  // and since the freeze was last sampled high

  always @(posedge clk) begin
    if (reset_seen) begin
      counted = 1'b0;
      if (versions_done !== last_versions) begin
        if (versions_done !== last_versions + 8'd1)
          fail($sformatf("versions_done moved from %0d to %0d", last_versions, versions_done));
        if (pending.size() == 0) begin
          fail("update with no gradient sent");
        end
        else begin
          counted = pending.pop_front();
          latency = edge_count - sent_edge.pop_front();
        end
        last_versions = versions_done;
      end

      if (counted && freeze_sampled) begin
        clips_frozen++;
        if (!freeze_before)
          clips_at_rise++;
      end
      if (counted && !freeze_sampled && freeze_before)
        clips_at_fall++;

      if (freeze_sampled)
        expected_count = 16'd0;
      else if (counted && expected_count != COUNT_LIMIT)
        expected_count = expected_count + 16'd1;
      if (counted && !freeze_sampled)
        clips_counted++;
      if (freeze_sampled)
        clips_since_clear = 0;
      else if (counted)
        clips_since_clear++;

      if (st_sat_count !== expected_count)
        fail($sformatf("st_sat_count %h, expected %h (freeze %b, update %s)", st_sat_count, expected_count,
                       freeze_sampled, counted ? "clipped" : "none or calm"));
    end

    if (!rst_n) begin
      reset_seen = 1'b1;
      pending.delete();
      sent_edge.delete();
      last_versions = 8'd0;
      expected_count = 16'd0;
      clips_counted = 0;
      clips_since_clear = 0;
    end

    freeze_before = freeze_sampled;
    freeze_sampled = block_freeze;
    edge_count++;
  end

  // DRIVERS
  // block_freeze follows freeze_level at every falling edge, and each step
  // entry takes the level of the cycle that writes it, as the scheduler's copy
  // of the configuration does.

  bit freeze_level = 1'b0;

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
    block_mu = 5'($urandom);
    block_freeze = freeze_level;
  endtask

  // Sends the next update from its tile, and writes the step entry of the
  // update LOOKAHEAD later. shape: 0 calm, 1 h0 clips, 2 h1 clips, 3 both.
  task automatic send_update(input int shape, input int next_mu);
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
    sent_edge.push_back(edge_count + 1);

    entry = (updates_sent + LOOKAHEAD) % VERSIONS;
    block_decided = 1'b1;
    block_index = 5'(entry);
    block_mu = 5'(next_mu);
    model_mu[entry] = next_mu;
    model_freeze[entry] = freeze_level;
    updates_sent++;
  endtask

  // Every step entry loads block_mu and block_freeze while the reset is low.
  task automatic core_reset(input int mu, input logic [9:0] init_h0, input logic [9:0] init_h1);
    freeze_level = 1'b0;
    idle_cycle();
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_tap_h0 = init_h0;
    cfg_tap_h1 = init_h1;
    block_mu = 5'(mu);
    repeat (RESET_CYCLES - 1) begin
      idle_cycle();
      block_mu = 5'(mu);
    end
    release_due = 1'b1;

    model_h0 = longint'($signed(init_h0));
    model_h1 = longint'($signed(init_h1));
    for (int i = 0; i < VERSIONS; i++) begin
      model_mu[i] = mu;
      model_freeze[i] = 1'b0;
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

  task automatic expect_count(input logic [15:0] expected, input string when);
    if (st_sat_count !== expected)
      fail($sformatf("%s: st_sat_count %h, expected %h", when, st_sat_count, expected));
  endtask

  // Clipping updates after a clear until the entries written under the
  // freeze have passed and the count shows clips again.
  task automatic rebuild_count(input int clips);
    int start;

    start = clips_counted;
    while (clips_counted - start < clips)
      send_update(random_clip_shape(), $urandom_range(0, 12));
    drain_and_check_taps();
  endtask

  // One isolated clipping update, with the freeze rising offset edges after
  // the edge at which the update lands. The freeze is held a few cycles and
  // cleared again.
  task automatic rise_near_update(input int offset);
    int rise_after;
    int at_rise;

    rebuild_count(LOOKAHEAD + 4);
    at_rise = clips_at_rise;
    rise_after = latency + offset;
    freeze_level = (rise_after <= 0);
    send_update(random_clip_shape(), 0);
    for (int i = 1; i <= rise_after + 6; i++) begin
      freeze_level = (i >= rise_after);
      idle_cycle();
    end
    expect_count(16'd0, $sformatf("freeze %0d edges from a clipped update", offset));
    if ((offset == 0) && (clips_at_rise != at_rise + 1))
      fail($sformatf("freeze at a clipped update: %0d clips met its first edge", clips_at_rise - at_rise));
    freeze_level = 1'b0;
    idle_cycle();
  endtask

  // One isolated clipping update, with the freeze falling offset edges after
  // the edge at which the update lands. The update counts only when it lands
  // at or after the first edge that samples the freeze low.
  task automatic fall_near_update(input int offset);
    int fall_after;
    int at_fall;

    freeze_level = 1'b1;
    repeat (4)
      idle_cycle();
    at_fall = clips_at_fall;
    fall_after = latency + offset;
    freeze_level = (fall_after > 0);
    send_update(random_clip_shape(), 0);
    for (int i = 1; i <= fall_after + 6; i++) begin
      freeze_level = (i < fall_after);
      idle_cycle();
    end
    expect_count(offset <= 0 ? 16'd1 : 16'd0, $sformatf("freeze cleared %0d edges from a clipped update", offset));
    if ((offset == 0) && (clips_at_fall != at_fall + 1))
      fail($sformatf("clear at a clipped update: %0d clips met its first edge", clips_at_fall - at_fall));
  endtask

  // STIMULUS
  // One gradient is sent per cycle, from tiles 0 to 15 in turn.

  int frozen_start;

  initial begin
    core_reset(0, 10'sd100, -10'sd100);

    // count up with clipping updates
    for (int i = 0; i < 300; i++)
      send_update(random_clip_shape(), $urandom_range(0, 12));
    drain_and_check_taps();
    expect_count(16'd300, "300 clipped updates");
    $display("sat_freeze_tb: update latency %0d edges", latency);

    // freeze with clipping updates landing
    frozen_start = clips_frozen;
    for (int i = 0; i < 120; i++) begin
      if (i == 5)
        freeze_level = 1'b1;
      send_update(random_clip_shape(), $urandom_range(0, 12));
      if ($urandom_range(0, 15) == 0)
        idle_cycle();
    end
    drain_and_check_taps();
    expect_count(16'd0, "frozen");
    if (clips_frozen - frozen_start < LOOKAHEAD)
      fail($sformatf("%0d clipped updates landed under the freeze, expected at least %0d",
                     clips_frozen - frozen_start, LOOKAHEAD));
    $display("sat_freeze_tb: %0d clipped updates landed under the freeze", clips_frozen - frozen_start);

    // clear and count again from 0 among calm and clipping updates
    freeze_level = 1'b0;
    for (int i = 0; i < 400; i++)
      send_update($urandom_range(0, 3), $urandom_range(0, 12));
    drain_and_check_taps();
    if (clips_since_clear < 100)
      fail($sformatf("%0d clips counted after the clear", clips_since_clear));
    expect_count(16'(clips_since_clear), "after the clear");
    $display("sat_freeze_tb: %0d clips counted after the clear", clips_since_clear);

    // freeze edges at a clipped update
    for (int offset = -2; offset <= 2; offset++)
      if (latency + offset >= 0)
        rise_near_update(offset);
    for (int offset = -2; offset <= 2; offset++)
      if (latency + offset >= 0)
        fall_near_update(offset);
    rebuild_count(10);

    // saturation without a freeze, then a freeze re-arms it
    core_reset(0, 10'sd100, -10'sd100);
    while (clips_sent < CLIP_TARGET) begin
      send_update(random_clip_shape(), $urandom_range(0, 12));
      if ($urandom_range(0, 31) == 0)
        idle_cycle();
    end
    drain_and_check_taps();
    for (int i = 0; i < 200; i++)
      send_update(i % 2 == 1 ? 0 : random_clip_shape(), $urandom_range(0, 12));
    drain_and_check_taps();
    expect_count(COUNT_LIMIT, "at the limit");
    $display("sat_freeze_tb: st_sat_count %h after %0d clips without a freeze", st_sat_count, clips_sent);
    freeze_level = 1'b1;
    for (int i = 0; i < 40; i++)
      send_update(random_clip_shape(), $urandom_range(0, 12));
    drain_and_check_taps();
    expect_count(16'd0, "frozen from the limit");
    freeze_level = 1'b0;
    rebuild_count(50);
    expect_count(16'(clips_since_clear), "after the clear from the limit");

    $display("sat_freeze_tb: %0d clips landed at a freeze's first edge, %0d at the first edge after one",
             clips_at_rise, clips_at_fall);
    finish_run();
  end

  // WATCHDOG

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
