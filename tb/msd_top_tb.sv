`timescale 1ns/1ps

module msd_top_tb;

  localparam int NUM_TILES = 16;  // the top's default
  localparam int MAX_WORDS = 3200;
  localparam int MAX_BEATS = 3200;
  localparam int MAX_BLOCKS = 100;
  localparam int MAX_SEGMENTS = 4;
  localparam int SLOTS = 2;
  localparam int BLOCK_BEATS = 32;
  localparam int BLOCK_WORDS = 32;
  localparam int SHARED_WORDS = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 80.0;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] TAP_INIT = 8'h08;
  localparam logic [7:0] TARGET = 8'h0C;
  localparam logic [7:0] MU = 8'h10;
  localparam logic [7:0] BLOCKS = 8'h14;
  localparam logic [7:0] TAPS = 8'h18;
  localparam logic [7:0] SAT_COUNT = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4D534401;
  localparam logic [31:0] CTRL_DEFAULT = 32'h00000001;
  localparam logic [31:0] TAP_INIT_DEFAULT = 32'h00000100;
  localparam logic [31:0] TARGET_DEFAULT = 32'h00020820;
  localparam logic [31:0] MU_DEFAULT = 32'h00000010;
  localparam logic [31:0] TAPS_DEFAULT = 32'h00000100;

  // CLOCKS

  real period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  int core_edges = 0;  // rising edges so far, stable at every falling edge

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  // The ring clock starts at an odd phase, so its edges drift against the core's.
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [127:0] smp_data = '0;
  logic dec_valid;
  logic [31:0] dec_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [4:0] ring_id = 5'h13;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  msd_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RESULTS

  int errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s", message);
  endfunction

  int beats_checked = 0;

  task automatic finish_run();
    $display("%s: %0d beats compared, %0d ring frames, %0d core cycles", test_name, beats_checked, ring.frames, core_edges);
    errors += ring.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors (%0d on the ring)", errors, ring.errors);
    $finish;
  endtask

  // CASE VECTORS
  // Each slot holds one case. Arrays are filled with values no vector line can
  // give, so a missing or short file is caught.

  string slot_name [0:SLOTS-1];
  int slot_words [0:SLOTS-1];
  int slot_beats [0:SLOTS-1];
  int slot_segments [0:SLOTS-1];
  int slot_blocks [0:SLOTS-1];

  logic [31:0] count_mem [0:2];
  logic [131:0] word_mem [0:SLOTS*MAX_WORDS-1];
  logic [35:0] beat_mem [0:SLOTS*MAX_BEATS-1];
  logic [67:0] cfg_mem [0:SLOTS*MAX_SEGMENTS-1];
  logic [23:0] taps_mem [0:SLOTS*MAX_BLOCKS-1];
  logic [19:0] sat_mem [0:SLOTS*MAX_BLOCKS-1];

  task automatic load_case(input int slot, input string name);
    string folder;
    int words;
    int beats;
    int segments;

    folder = {"tests/cases/", name, "/"};
    slot_name[slot] = name;
    for (int i = 0; i < 3; i++)
      count_mem[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      word_mem[slot*MAX_WORDS + i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[slot*MAX_BEATS + i] = '1;
    for (int i = 0; i < MAX_SEGMENTS; i++)
      cfg_mem[slot*MAX_SEGMENTS + i] = '1;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      taps_mem[slot*MAX_BLOCKS + i] = '1;
      sat_mem[slot*MAX_BLOCKS + i] = '1;
    end

    $readmemh({folder, "count.hex"}, count_mem);
    words = int'(count_mem[0]);
    beats = int'(count_mem[1]);
    segments = int'(count_mem[2]);
    if ($isunknown({count_mem[0], count_mem[1], count_mem[2]}) || (count_mem[2] == '1)
        || (words < 1) || (words > MAX_WORDS) || (beats > MAX_BEATS) || (beats % BLOCK_BEATS != 0)
        || (segments < 1) || (segments > MAX_SEGMENTS)) begin
      fail($sformatf("case %s: count.hex missing or out of range (%0d words, %0d beats, %0d segments)", name, words, beats, segments));
      finish_run();
      wait (0);
    end
    slot_words[slot] = words;
    slot_beats[slot] = beats;
    slot_segments[slot] = segments;
    slot_blocks[slot] = beats / BLOCK_BEATS;

    $readmemh({folder, "words.hex"}, word_mem, slot*MAX_WORDS);
    $readmemh({folder, "dec.hex"}, beat_mem, slot*MAX_BEATS);
    $readmemh({folder, "cfg.hex"}, cfg_mem, slot*MAX_SEGMENTS);
    $readmemh({folder, "taps.hex"}, taps_mem, slot*MAX_BLOCKS);
    $readmemh({folder, "sat.hex"}, sat_mem, slot*MAX_BLOCKS);

    for (int i = 0; i < words; i++)
      if ($isunknown(word_mem[slot*MAX_WORDS + i]) || (word_mem[slot*MAX_WORDS + i][131:128] != 0)) begin
        fail($sformatf("case %s: words.hex ends before line %0d", name, i + 1));
        break;
      end
    for (int i = 0; i < beats; i++)
      if ($isunknown(beat_mem[slot*MAX_BEATS + i]) || (beat_mem[slot*MAX_BEATS + i][35:32] != 0)) begin
        fail($sformatf("case %s: dec.hex ends before line %0d", name, i + 1));
        break;
      end
    for (int i = 0; i < segments; i++)
      if ($isunknown(cfg_mem[slot*MAX_SEGMENTS + i]) || (cfg_mem[slot*MAX_SEGMENTS + i][67:64] != 0))
        fail($sformatf("case %s: cfg.hex ends before line %0d", name, i + 1));
    for (int i = 0; i < slot_blocks[slot]; i++)
      if ($isunknown({taps_mem[slot*MAX_BLOCKS + i], sat_mem[slot*MAX_BLOCKS + i]})
          || (taps_mem[slot*MAX_BLOCKS + i][23:20] != 0) || (sat_mem[slot*MAX_BLOCKS + i][19:16] != 0)) begin
        fail($sformatf("case %s: taps.hex or sat.hex ends before line %0d", name, i + 1));
        break;
      end
    if (segment_first(slot, 0) != 0)
      fail($sformatf("case %s: the first segment starts at block %0d", name, segment_first(slot, 0)));
    if (errors != 0) begin
      finish_run();
      wait (0);
    end
    $display("case %s: %0d words, %0d beats, %0d segments", name, words, beats, segments);
  endtask

  function automatic logic [127:0] case_word(input int slot, input int index);
    return word_mem[slot*MAX_WORDS + index][127:0];
  endfunction

  function automatic logic [31:0] case_beat(input int slot, input int index);
    return beat_mem[slot*MAX_BEATS + index][31:0];
  endfunction

  function automatic logic [63:0] segment(input int slot, input int index);
    return cfg_mem[slot*MAX_SEGMENTS + index][63:0];
  endfunction

  function automatic int segment_first(input int slot, input int index);
    return int'(segment(slot, index)[63:48]);
  endfunction

  // Register values of a configuration segment.
  function automatic logic [31:0] segment_ctrl(input logic [63:0] line);
    return {30'b0, line[1], line[0]};
  endfunction

  function automatic logic [31:0] segment_tap_init(input logic [63:0] line);
    return {6'b0, line[37:28], 6'b0, line[47:38]};
  endfunction

  function automatic logic [31:0] segment_target(input logic [63:0] line);
    return {13'b0, line[11:9], line[19:12], line[27:20]};
  endfunction

  function automatic logic [31:0] segment_mu(input logic [63:0] line);
    return {27'b0, line[8:4]};
  endfunction

  function automatic logic [31:0] block_taps(input int slot, input int block);
    logic [23:0] line;

    line = taps_mem[slot*MAX_BLOCKS + block];
    return {6'b0, line[19:10], 6'b0, line[9:0]};
  endfunction

  function automatic logic [15:0] block_sat(input int slot, input int block);
    return sat_mem[slot*MAX_BLOCKS + block][15:0];
  endfunction

  // RESET WINDOWS
  // Edges are counted strictly after the pin changes. A value sampled at a
  // falling edge of core_clk is the one the next rising edge sees.

  int core_change_at = 0;  // core_edges when core_rst_n last changed
  bit core_in_reset = 1'b1;
  bit core_reset_seen = 1'b0;

  always @(posedge core_rst_n or negedge core_rst_n) begin
    core_change_at = core_edges;
    core_in_reset = !core_rst_n;
  end

  function automatic int core_next_edge();
    return core_edges - core_change_at + 1;
  endfunction

  // smp_ready is low from the third edge after the fall to the third after the
  // rise. dec_valid is low from the fourth edge after the fall.
  function automatic bit ready_blocked();
    return (core_in_reset && (core_next_edge() >= 3)) || (!core_in_reset && (core_next_edge() <= 3));
  endfunction

  // SAMPLE SOURCE

  int src_slot = 0;
  int src_next = 0;   // next word of the case to offer
  int src_limit = 0;  // words below this index are offered
  int src_duty = 100; // percent of cycles that offer a word
  bit src_hold = 1'b0;
  bit src_junk = 1'b0; // random words, outside any case
  int accepted = 0;   // beats taken since the last core reset

  always @(negedge core_clk) begin
    bit offer;
    bit ready;

    offer = !src_hold && (src_junk || (src_next < src_limit)) && (int'($urandom_range(99)) < src_duty);
    ready = smp_ready;

    if (ready_blocked() && (smp_ready !== 1'b0))
      fail($sformatf("core edge %0d: smp_ready %b at edge %0d after core_rst_n %s",
                     core_edges + 1, smp_ready, core_next_edge(), core_in_reset ? "fell" : "rose"));
    else if (!ready_blocked() && !core_in_reset && $isunknown(smp_ready))
      fail($sformatf("core edge %0d: smp_ready unknown", core_edges + 1));

    smp_valid <= offer;
    if (offer && !src_junk)
      smp_data <= case_word(src_slot, src_next);
    else
      smp_data <= {$urandom, $urandom, $urandom, $urandom};

    // A beat taken in or right after a reset is lost, so the case restarts at
    // word 0 in the first transfer after the window.
    if (offer && (ready === 1'b1) && !core_in_reset && !ready_blocked()) begin
      accepted++;
      if (!src_junk)
        src_next++;
    end
  end

  // DECISION MONITOR

  int exp_slot = 0;
  bit exp_junk = 1'b0;  // decisions of random words are not compared
  int beat_next = 0;
  int beat_edge [0:MAX_BEATS-1];
  bit last_dec_valid = 1'b0;

  // Beats at the first three edges after a fall still belong to the stream
  // before the reset. Nothing is judged before the first reset has acted.
  always @(negedge core_clk) begin
    if (core_in_reset && (core_next_edge() >= 4)) begin
      if (dec_valid !== 1'b0)
        fail($sformatf("core edge %0d: dec_valid %b at edge %0d after core_rst_n fell", core_edges + 1, dec_valid, core_next_edge()));
    end
    else if (!core_in_reset || core_reset_seen) begin
      if ($isunknown(dec_valid))
        fail($sformatf("core edge %0d: dec_valid unknown", core_edges + 1));
      else if (dec_valid && !exp_junk)
        check_beat();
    end
    last_dec_valid = (dec_valid === 1'b1);
  end

  task automatic check_beat();
    int block;

    block = beat_next / BLOCK_BEATS;
    if (beat_next >= slot_beats[exp_slot]) begin
      fail($sformatf("core edge %0d: beat %0d beyond the %0d of case %s", core_edges + 1, beat_next, slot_beats[exp_slot], slot_name[exp_slot]));
    end
    else begin
      beats_checked++;
      if (dec_data !== case_beat(exp_slot, beat_next))
        fail($sformatf("case %s block %0d beat %0d (stream decisions %0d to %0d) core edge %0d: expected %08h, seen %08h",
                       slot_name[exp_slot], block, beat_next % BLOCK_BEATS, 16 * beat_next, 16 * beat_next + 15,
                       core_edges + 1, case_beat(exp_slot, beat_next), dec_data));
      if ((beat_next % BLOCK_BEATS != 0) && !last_dec_valid)
        fail($sformatf("case %s block %0d: dec_valid dropped before beat %0d", slot_name[exp_slot], block, beat_next % BLOCK_BEATS));
      beat_edge[beat_next] = core_edges + 1;
    end
    beat_next++;
  endtask

  // RESETS

  // The bench samples at falling edges and counts rising edges, so a reset pin
  // never changes within 20 ps of an edge of either clock. A reset is then at
  // most 40 ps longer than asked for.
  function automatic bit near_edge(input real now, input real offset, input real period);
    real phase;

    phase = now - offset - period * $floor((now - offset) / period);
    return (phase < 0.02) || (phase > period - 0.02) || ((phase > period / 2.0 - 0.02) && (phase < period / 2.0 + 0.02));
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime, 0.0, period_ns) || near_edge($realtime, 3.3, RING_PERIOD_NS))
      #(0.04);
  endtask

  // Asserts core_rst_n for length_ns. During the reset the source offers word 0
  // of the slot that follows, and the monitor expects that slot from the rise.
  task automatic core_reset(input real length_ns, input int next_slot, input bit next_junk, input int next_limit);
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    src_slot = next_slot;
    src_junk = next_junk;
    src_next = 0;
    src_limit = next_limit;
    #(length_ns);
    clear_of_edges();
    exp_slot = next_slot;
    exp_junk = next_junk;
    beat_next = 0;
    accepted = 0;
    core_rst_n = 1'b1;
  endtask

  logic [31:0] shadow_ctrl = CTRL_DEFAULT;
  logic [31:0] shadow_tap_init = TAP_INIT_DEFAULT;
  logic [31:0] shadow_target = TARGET_DEFAULT;
  logic [31:0] shadow_mu = MU_DEFAULT;
  int ring_resets = 0;

  function automatic void ring_defaults();
    ring_resets++;
    shadow_ctrl = CTRL_DEFAULT;
    shadow_tap_init = TAP_INIT_DEFAULT;
    shadow_target = TARGET_DEFAULT;
    shadow_mu = MU_DEFAULT;
  endfunction

  task automatic ring_reset(input real length_ns);
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_defaults();
    #(length_ns);
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns, input int next_slot, input bit next_junk, input int next_limit);
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_defaults();
    fork
      core_reset(length_ns, next_slot, next_junk, next_limit);
      begin
        #(length_ns);
        clear_of_edges();
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // REGISTERS

  // A write cut by a ring reset leaves the defaults in place.
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    int resets;

    resets = ring_resets;
    ring.write_register(address, value);
    if (ring_resets != resets)
      return;
    case (address)
      CTRL:     shadow_ctrl = value & 32'h00000003;
      TAP_INIT: shadow_tap_init = value & 32'h03FF03FF;
      TARGET:   shadow_target = value & 32'h0007FFFF;
      MU:       shadow_mu = (value[4:0] > 5'd25) ? 32'd25 : {27'b0, value[4:0]};
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring.read_register(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", when, address, value, expected));
  endtask

  task automatic check_registers(input string when);
    expect_register(ID, ID_VALUE, when);
    expect_register(CTRL, shadow_ctrl, when);
    expect_register(TAP_INIT, shadow_tap_init, when);
    expect_register(TARGET, shadow_target, when);
    expect_register(MU, shadow_mu, when);
  endtask

  task automatic write_segment(input int slot, input int index);
    logic [63:0] line;

    line = segment(slot, index);
    write_register(TAP_INIT, segment_tap_init(line));
    write_register(TARGET, segment_target(line));
    write_register(MU, segment_mu(line));
    write_register(CTRL, segment_ctrl(line));
  endtask

  // Writes the fields that change at a later segment. TAP_INIT takes effect
  // only at a core reset, so a case that changes it cannot be run this way.
  task automatic write_segment_change(input int slot, input int index);
    logic [63:0] line;
    logic [63:0] previous;

    line = segment(slot, index);
    previous = segment(slot, index - 1);
    if (segment_tap_init(line) != segment_tap_init(previous))
      fail($sformatf("case %s: segment %0d changes TAP_INIT, which only a core reset applies", slot_name[slot], index));
    if (segment_target(line) != segment_target(previous))
      write_register(TARGET, segment_target(line));
    if (segment_mu(line) != segment_mu(previous))
      write_register(MU, segment_mu(line));
    if (segment_ctrl(line) != segment_ctrl(previous))
      write_register(CTRL, segment_ctrl(line));
  endtask

  task automatic read_blocks(output int started, output int cfg_block);
    logic [31:0] value;

    read_register(BLOCKS, value);
    started = int'(value[15:0]);
    cfg_block = int'(value[31:16]);
  endtask

  // Polls BLOCKS until the started count reaches the given value.
  task automatic wait_started(input int count, input real timeout_ns);
    int started;
    int cfg_block;
    realtime give_up;

    give_up = $realtime + timeout_ns;
    read_blocks(started, cfg_block);
    while ((started < count) && ($realtime < give_up))
      read_blocks(started, cfg_block);
    if (started != count)
      fail($sformatf("BLOCKS shows %0d blocks started, expected %0d", started, count));
  endtask

  // The status is a report of the core's, so it is polled until it settles on
  // the case's last block or the time runs out.
  task automatic check_final_status(input int slot, input bit check_cfg_block);
    logic [31:0] blocks_value;
    logic [31:0] taps_value;
    logic [31:0] sat_value;
    logic [31:0] expected_blocks;
    logic [31:0] expected_taps;
    logic [31:0] expected_sat;
    realtime give_up;
    bit matched;

    expected_blocks = {16'(segment_first(slot, slot_segments[slot] - 1)), 16'(slot_blocks[slot])};
    expected_taps = block_taps(slot, slot_blocks[slot] - 1);
    expected_sat = {16'b0, block_sat(slot, slot_blocks[slot] - 1)};
    give_up = $realtime + 5000.0;
    matched = 1'b0;
    while (!matched && ($realtime < give_up)) begin
      read_register(BLOCKS, blocks_value);
      read_register(TAPS, taps_value);
      read_register(SAT_COUNT, sat_value);
      matched = (blocks_value[15:0] === expected_blocks[15:0])
                && (!check_cfg_block || (blocks_value[31:16] === expected_blocks[31:16]))
                && (taps_value === expected_taps) && (sat_value === expected_sat);
    end
    if (!matched)
      fail($sformatf("case %s status: BLOCKS %08h TAPS %08h SAT_COUNT %08h, expected %08h %08h %08h%s",
                     slot_name[slot], blocks_value, taps_value, sat_value, expected_blocks, expected_taps, expected_sat,
                     check_cfg_block ? "" : " (CFG_BLOCK not compared)"));
  endtask

  // A status register is a report of the core's, so it is read until it
  // shows the value or the time runs out.
  task automatic expect_status(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    realtime give_up;

    give_up = $realtime + 5000.0;
    read_register(address, value);
    while ((value !== expected) && ($realtime < give_up))
      read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: status register %02h reads %08h, expected %08h", when, address, value, expected));
  endtask

  // STREAMS

  function automatic int block_end_word(input int block);
    return BLOCK_WORDS * block + BLOCK_WORDS + SHARED_WORDS;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_words(input int count, input int timeout);
    int waited;

    waited = 0;
    while ((src_next < count) && (waited < timeout)) begin
      @(negedge core_clk);
      waited++;
    end
    if (src_next < count)
      fail($sformatf("case %s: %0d of %0d words taken after %0d cycles", slot_name[src_slot], src_next, count, timeout));
  endtask

  task automatic wait_beats(input int count, input int timeout);
    int waited;

    waited = 0;
    while ((beat_next < count) && (waited < timeout)) begin
      @(negedge core_clk);
      waited++;
    end
    if (beat_next < count)
      fail($sformatf("case %s: %0d of %0d beats seen after %0d cycles", slot_name[exp_slot], beat_next, count, timeout));
  endtask

  // Waits for every beat of the expected case, then watches a quiet stretch.
  task automatic drain(input int timeout);
    wait_beats(slot_beats[exp_slot], timeout);
    wait_core(300);
    if (beat_next != slot_beats[exp_slot])
      fail($sformatf("case %s: %0d beats seen, the case has %0d", slot_name[exp_slot], beat_next, slot_beats[exp_slot]));
  endtask

  // Both resets are low from time 0. The ring leaves reset first, the
  // configuration of the slot's first segment is written while the core is
  // still in reset, and the core then takes it with its first full set.
  task automatic start(input int slot, input int limit);
    exp_slot = slot;
    exp_junk = 1'b0;
    src_slot = slot;
    src_next = 0;
    src_limit = limit;
    #(120.0);
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring.idle(8);
    check_registers("after reset");
    expect_register(BLOCKS, 32'h0, "after reset");
    expect_register(TAPS, TAPS_DEFAULT, "after reset");
    expect_register(SAT_COUNT, 32'h0, "after reset");
    write_segment(slot, 0);
    #(7.7);
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  // THROUGHPUT
  // New decisions per tile per core cycle, from the first beat of block first
  // to the first beat of block last. Tiles take blocks in turn, so the window
  // spans whole turns of NUM_TILES blocks; a window cut inside a turn would
  // count the tiles' start-up offsets as throughput.
  task automatic report_throughput(input int first, input int last_available);
    real figure;
    int last;

    last = first + NUM_TILES * ((last_available - first) / NUM_TILES);

    if ((last <= first) || (beat_next < BLOCK_BEATS * last + 1)) begin
      fail("throughput window not reached");
      return;
    end
    figure = real'(512 * (last - first))
             / real'(beat_edge[BLOCK_BEATS * last] - beat_edge[BLOCK_BEATS * first]) / real'(NUM_TILES);
    $display("FIGURE symbols_per_tile_cycle %0.3f", figure);
    $display("throughput window: blocks %0d to %0d, core edges %0d to %0d",
             first, last, beat_edge[BLOCK_BEATS * first], beat_edge[BLOCK_BEATS * last]);
    if (figure < 0.88)
      fail($sformatf("sustained %0.3f new symbols per tile cycle, under 0.88", figure));
  endtask

  // RING TRAFFIC
  // Random frames that leave the configuration as it is: reads, writes of the
  // current values, writes to read-only and unlisted addresses, frames for
  // other stations and fragments.

  task automatic random_ring_frame(input bit change_config);
    logic [31:0] value;
    logic [7:0] address;
    int length;

    case ($urandom_range(7))
      0: begin
        address = 8'(4 * $urandom_range(7));
        read_register(address, value);
        if ((address == ID) && (value !== ID_VALUE))
          fail($sformatf("ID reads %08h", value));
        if ((address == CTRL) && (value !== shadow_ctrl))
          fail($sformatf("CTRL reads %08h, expected %08h", value, shadow_ctrl));
        if ((address == TARGET) && (value !== shadow_target))
          fail($sformatf("TARGET reads %08h, expected %08h", value, shadow_target));
      end
      1: begin
        if (change_config)
          write_register(8'(4 * $urandom_range(1, 4)), $urandom);
        else
          write_register(TARGET, shadow_target);
      end
      2: write_register(MU, change_config ? 32'($urandom_range(31)) : shadow_mu);
      3: write_register(8'(8'h14 + 4 * $urandom_range(2)), $urandom);
      4: write_register(8'(8'h20 + $urandom_range(8'hdf)), $urandom);
      5: begin
        ring.frame(8'(($urandom_range(1, 31) + ring_id) % 32), 8'($urandom_range(1, 2)), 8'(4 * $urandom_range(7)), $urandom, value);
      end
      default: begin
        length = ($urandom_range(1) == 0) ? $urandom_range(1, 6) : $urandom_range(8, 14);
        for (int i = 0; i < length; i++)
          ring.run[i] = 8'($urandom);
        ring.run[0] = {3'b000, ring_id};
        ring.run[1] = 8'($urandom_range(1, 2));
        ring.fragment(length);
      end
    endcase
  endtask

  // WATCHDOG

  realtime watchdog_ns = 200000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog at %0t: beat %0d of case %s, word %0d", $realtime, beat_next, slot_name[exp_slot], src_next));
    finish_run();
  end

  // RUNS

  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "smoke":         run_smoke();
      "gaps":          run_gaps();
      "workload":      run_workload();
      "boundaries":    run_boundaries();
      "pause":         run_pause();
      "target_change": run_target_change();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "reset_min":     run_reset_min();
      "reset_phase":   run_reset_phase();
      "ring":          run_ring();
      "late_config":   run_late_config();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic run_smoke();
    load_case(0, "top_smoke");
    start(0, slot_words[0]);
    drain(3000);
    check_final_status(0, 1'b1);
    check_registers("after the stream");
  endtask

  // Bursts of random duty, with idle stretches and data changing while
  // smp_valid is low.
  task automatic run_gaps();
    load_case(0, "top_adapt");
    start(0, slot_words[0]);
    while (src_next < slot_words[0]) begin
      case ($urandom_range(4))
        0: src_duty = 0;
        1: src_duty = 10;
        2: src_duty = 50;
        3: src_duty = 90;
        default: src_duty = 100;
      endcase
      wait_core($urandom_range(10, 200));
    end
    src_duty = 100;
    drain(4000);
    check_final_status(0, 1'b1);
  endtask

  task automatic run_workload();
    load_case(0, "top_workload");
    start(0, slot_words[0]);
    drain(slot_words[0] * 2 + 4000);
    report_throughput(2 * NUM_TILES, slot_blocks[0] - 1);
    check_final_status(0, 1'b1);
  endtask

  // Every block boundary on a clean channel, then on two noisy ones, where the
  // survivors often compare close and the tie rule comes into play.
  task automatic run_boundaries();
    string noisy [0:1];

    noisy[0] = "top_noisy";
    noisy[1] = "top_noisy_tail";
    load_case(0, "top_boundaries");
    start(0, slot_words[0]);
    drain(slot_words[0] * 2 + 4000);
    check_final_status(0, 1'b1);

    for (int i = 0; i < 2; i++) begin
      load_case(1, noisy[i]);
      both_resets(RESET_MIN_NS, 1, 1'b0, 0);
      ring.idle(8);
      write_segment(1, 0);
      core_reset(RESET_MIN_NS, 1, 1'b0, slot_words[1]);
      drain(slot_words[1] * 2 + 4000);
      check_final_status(1, 1'b1);
    end
  endtask

  // The input runs a little slower than the tiles, so no block waits in the
  // buffers, and stops inside block 24 for 600 cycles. The scheduler must hold
  // the taps of block 40 until tile 8 has started block 24. A second, longer
  // pause inside block 36 also covers the case where the input is ahead.
  task automatic run_pause();
    int changes;

    load_case(0, "top_pause");
    changes = 0;
    for (int block = 21; block < slot_blocks[0]; block++)
      if (block_taps(0, block) != block_taps(0, block - 1))
        changes++;
    if (changes < 16)
      fail($sformatf("case %s: taps change at %0d of the last blocks, the run needs adaptation on", slot_name[0], changes));

    src_duty = 85;
    start(0, BLOCK_WORDS * 24 + 20);
    wait_words(BLOCK_WORDS * 24 + 20, 20000);
    wait_core(600);
    src_duty = 100;
    src_limit = BLOCK_WORDS * 36 + 8;
    wait_words(BLOCK_WORDS * 36 + 8, 20000);
    wait_core(1500);
    src_limit = slot_words[0];
    drain(slot_words[0] * 2 + 4000);
    check_final_status(0, 1'b1);
  endtask

  // For every later segment the input stops after the last word of the block
  // before it, so that block is the last to start on the old copy. The new
  // fields are written once BLOCKS shows it started, and the next block must
  // be the one that CFG_BLOCK names.
  task automatic step_segments(input int slot);
    int change;
    int started;
    int cfg_block;
    realtime give_up;

    for (int index = 1; index < slot_segments[slot]; index++) begin
      change = segment_first(slot, index);
      src_limit = block_end_word(change - 1);
      wait_words(block_end_word(change - 1), 20000);
      wait_started(change, 20000.0);
      write_segment_change(slot, index);
      check_registers($sformatf("after segment %0d was written", index));
      ring.idle(30);
      src_limit = slot_words[slot];
      give_up = $realtime + 20000.0;
      read_blocks(started, cfg_block);
      while ((started <= change) && ($realtime < give_up))
        read_blocks(started, cfg_block);
      if (cfg_block != change)
        fail($sformatf("case %s: CFG_BLOCK shows %0d after segment %0d, expected %0d (%0d blocks started)",
                       slot_name[slot], cfg_block, index, change, started));
      $display("case %s: CFG_BLOCK %0d with %0d blocks started", slot_name[slot], cfg_block, started);
    end
    drain(slot_words[slot] * 2 + 4000);
    check_final_status(slot, 1'b1);
  endtask

  // A target change between blocks, then an LMS freeze from a later block.
  task automatic run_target_change();
    load_case(0, "top_target_change");
    load_case(1, "top_freeze");
    if (slot_segments[0] != 2)
      fail($sformatf("case %s: %0d segments, the run needs 2", slot_name[0], slot_segments[0]));
    if (!segment(1, 1)[1])
      fail($sformatf("case %s: the second segment does not freeze the LMS", slot_name[1]));
    start(0, 0);
    step_segments(0);

    both_resets(RESET_MIN_NS, 1, 1'b0, 0);
    ring.idle(8);
    write_segment(1, 0);
    core_reset(RESET_MIN_NS, 1, 1'b0, 0);
    step_segments(1);
  endtask

  // A TAP_INIT write in mid-traffic must wait for the next core reset. The
  // core reset comes in mid-traffic, the other fields are written while it is
  // held, and the first beat after it is offered in the first cycle.
  task automatic run_core_reset();
    logic [63:0] line;

    load_case(0, "top_boundaries");
    load_case(1, "top_after_reset");
    line = segment(1, 0);
    start(0, slot_words[0]);
    wait_beats(5 * BLOCK_BEATS, 20000);
    write_register(TAP_INIT, segment_tap_init(line));
    wait_beats(8 * BLOCK_BEATS, 20000);
    #(0.37 * period_ns);
    fork
      core_reset(400.0, 1, 1'b0, slot_words[1]);
      begin
        write_register(TARGET, segment_target(line));
        write_register(MU, segment_mu(line));
        write_register(CTRL, segment_ctrl(line));
      end
    join
    drain(4000);
    check_registers("after the core reset");
    check_final_status(1, 1'b1);
  endtask

  // A ring reset at a block boundary, with a read frame in flight, returns the
  // registers to their defaults. A write frame that starts in the first ring
  // cycle after it is a fragment to the station. The defaults must reach the
  // core at the next block. A second ring reset in mid-traffic leaves the
  // stream as it is, since the configuration is unchanged.
  task automatic run_ring_reset();
    int change;
    int started;
    int cfg_block;
    logic [31:0] value;
    realtime give_up;

    load_case(0, "top_ring_reset");
    change = segment_first(0, 1);
    if ((segment_target(segment(0, 1)) != TARGET_DEFAULT) || (segment_mu(segment(0, 1)) != MU_DEFAULT)
        || (segment_ctrl(segment(0, 1)) != CTRL_DEFAULT))
      fail($sformatf("case %s: the second segment is not the default configuration", slot_name[0]));
    start(0, block_end_word(change - 1));
    wait_words(block_end_word(change - 1), 20000);
    wait_started(change, 20000.0);

    fork
      read_register(ID, value);
      begin
        repeat (4) @(negedge ring_clk);
        #(2.1);
        clear_of_edges();
        ring_rst_n = 1'b0;
        ring_defaults();
      end
    join
    #(150.0);
    @(posedge ring_clk);
    #(1.0);
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring.run[0] = {3'b000, ring_id};
    ring.run[1] = 8'h02;
    ring.run[2] = TARGET;
    ring.run[3] = 8'h11;
    ring.run[4] = 8'h11;
    ring.run[5] = 8'h01;
    ring.run[6] = 8'h00;
    ring.send_run(7, 0, 1'b0);
    ring.idle(4);
    check_registers("after the ring reset");
    expect_status(TAPS, block_taps(0, change - 1), "after the ring reset");

    ring.idle(30);
    src_limit = slot_words[0];
    give_up = $realtime + 20000.0;
    read_blocks(started, cfg_block);
    while ((started <= change) && ($realtime < give_up))
      read_blocks(started, cfg_block);
    if (cfg_block != change)
      fail($sformatf("CFG_BLOCK shows %0d after the ring reset, expected %0d (%0d blocks started)", cfg_block, change, started));
    $display("CFG_BLOCK %0d with %0d blocks started", cfg_block, started);

    wait_beats((change + 4) * BLOCK_BEATS, 20000);
    #(3.9);
    ring_reset(RESET_MIN_NS + 20.0);
    ring.idle(10);
    check_registers("after the second ring reset");
    drain(slot_words[0] * 2 + 4000);
    check_final_status(0, 1'b0);
  endtask

  // RESETS AT THE MINIMUM LENGTH

  // A configuration transfer follows every register write. Each step puts the
  // reset one core cycle and a little more later into it, so the steps cover
  // every core cycle and every ring cycle of the transfer.
  localparam int TRANSFER_STEPS = 95;
  localparam real TRANSFER_STEP_NS = 1.313;
  localparam real TRANSFER_START_NS = 70.0;

  // Frames stop at the next ring reset, so none starts after it.
  task automatic random_ring_traffic(input real length_ns, input bit change_config);
    realtime stop_at;
    int resets;

    stop_at = $realtime + length_ns;
    resets = ring_resets;
    while (($realtime < stop_at) && (ring_resets == resets))
      random_ring_frame(change_config);
  endtask

  task automatic run_reset_min();
    logic [63:0] line;

    watchdog_ns = 600000.0;
    load_case(0, "top_smoke");
    load_case(1, "top_after_reset");
    line = segment(1, 0);

    // Both resets together from random traffic on both clocks, the ring reset
    // cutting a frame.
    src_junk = 1'b1;
    exp_junk = 1'b1;
    src_duty = 60;
    #(120.0);
    clear_of_edges();
    ring_rst_n = 1'b1;
    #(31.0);
    clear_of_edges();
    core_rst_n = 1'b1;
    fork
      random_ring_traffic(1500.0 + real'($urandom_range(500)), 1'b1);
      begin
        #(1200.0 + real'($urandom_range(700)));
        both_resets(RESET_MIN_NS, 0, 1'b0, slot_words[0]);
      end
    join
    src_duty = 100;
    ring.idle(10);
    check_registers("after both resets from random traffic");
    drain(3000);
    check_final_status(0, 1'b1);

    // The core reset alone in each step of a transfer, from random words and,
    // every eighth step, random frames. The MU write starts the transfer, and
    // the stream after the reset must run on the whole configuration.
    for (int step = 0; step < TRANSFER_STEPS; step++) begin
      src_junk = 1'b1;
      exp_junk = 1'b1;
      src_duty = 50;
      if (step % 8 == 0) begin
        random_ring_traffic(real'($urandom_range(100, 400)), 1'b1);
        write_register(TAP_INIT, segment_tap_init(line));
        write_register(TARGET, segment_target(line));
        write_register(CTRL, segment_ctrl(line));
      end
      ring.idle(1);
      fork
        write_register(MU, segment_mu(line));
        begin
          #(TRANSFER_START_NS + TRANSFER_STEP_NS * real'(step));
          core_reset(RESET_MIN_NS, 1, 1'b0, slot_words[1]);
        end
      join
      src_duty = 100;
      drain(3000);
    end
    check_registers("after the core resets alone");
    check_final_status(1, 1'b1);

    // The ring reset alone in each step of a transfer, with a slow stream
    // going on under it. The writes keep the values that the reset restores.
    load_case(0, "top_workload");
    both_resets(RESET_MIN_NS, 0, 1'b0, 0);
    src_limit = slot_words[0];
    src_duty = 7;
    for (int step = 0; step < TRANSFER_STEPS; step++) begin
      if (step % 8 == 0)
        random_ring_traffic(real'($urandom_range(100, 300)), 1'b0);
      ring.idle(1);
      fork
        write_register(TARGET, TARGET_DEFAULT);
        begin
          #(TRANSFER_START_NS + TRANSFER_STEP_NS * real'(step));
          ring_reset(RESET_MIN_NS);
        end
      join
      ring.idle(6);
      expect_register(TARGET, TARGET_DEFAULT, "after the ring reset alone");
      expect_register(CTRL, CTRL_DEFAULT, "after the ring reset alone");
    end
    check_registers("after the ring resets alone");
    src_duty = 100;
    drain(slot_words[0] * 2 + 4000);
    check_final_status(0, 1'b0);

    // Both resets together, in steps of four core cycles through a transfer.
    load_case(0, "top_smoke");
    for (int step = 0; step < TRANSFER_STEPS; step += 4) begin
      src_junk = 1'b1;
      exp_junk = 1'b1;
      src_duty = 50;
      random_ring_traffic(real'($urandom_range(100, 300)), 1'b1);
      ring.idle(1);
      fork
        write_register(TARGET, $urandom);
        begin
          #(TRANSFER_START_NS + TRANSFER_STEP_NS * real'(step));
          both_resets(RESET_MIN_NS, 0, 1'b0, slot_words[0]);
        end
      join
      ring_defaults();
      src_duty = 100;
      ring.idle(6);
      check_registers("after both resets");
      drain(3000);
    end
    check_final_status(0, 1'b1);
  endtask

  // RESET PHASES
  // core_rst_n falls and rises at several points within a core cycle while
  // beats are offered in every cycle. The window checks run in the source and
  // the monitor, and the stream after each reset must start at word 0.
  // The phases are fractions of a cycle after a rising edge. The length of
  // each reset is stretched from the minimum so that it rises at its own phase.
  function automatic real stretch(input real fall, input real rise, input real period);
    real turns;

    turns = RESET_MIN_NS / period;
    turns = rise - fall - (turns - $floor(turns));
    return period * (turns - $floor(turns));
  endfunction

  task automatic run_reset_phase();
    real falls [0:4];
    real rises [0:4];

    falls[0] = 0.03;
    falls[1] = 0.27;
    falls[2] = 0.45;
    falls[3] = 0.71;
    falls[4] = 0.97;
    rises[0] = 0.61;
    rises[1] = 0.08;
    rises[2] = 0.88;
    rises[3] = 0.33;
    rises[4] = 0.55;
    load_case(0, "top_smoke");
    start(0, slot_words[0]);
    wait_beats(2 * BLOCK_BEATS, 4000);
    for (int i = 0; i < 5; i++) begin
      @(posedge core_clk);
      #(falls[i] * period_ns);
      core_reset(RESET_MIN_NS + stretch(falls[i], rises[i], period_ns), 0, 1'b0, slot_words[0]);
      if (i < 4)
        wait_beats(2 * BLOCK_BEATS, 4000);
    end
    drain(3000);
    check_final_status(0, 1'b1);

    // The same for ring_rst_n against ring_clk, with frames for another
    // station passing. ring_out_valid is checked in the ring driver.
    for (int i = 0; i < 5; i++) begin
      fork
        begin
          logic [31:0] value;
          repeat (3)
            ring.frame(8'((ring_id + 1) % 32), 8'h01, ID, $urandom, value);
        end
        begin
          @(posedge ring_clk);
          #(falls[i] * RING_PERIOD_NS + 10.0 * real'(i + 1));
          ring_reset(RESET_MIN_NS + stretch(falls[i], rises[i], RING_PERIOD_NS));
        end
      join
      ring.idle(6);
      check_registers("after a ring reset");
    end
  endtask

  // RING STATION

  task automatic run_ring();
    logic [31:0] value;

    load_case(0, "top_smoke");
    start(0, 0);

    // defaults and unlisted addresses
    expect_register(8'h20, 32'h0, "unlisted");
    expect_register(8'hFC, 32'h0, "unlisted");
    expect_register(8'h05, 32'h0, "unlisted");
    expect_register(8'h80, 32'h0, "unlisted");

    // reserved bits and the step clip
    write_register(CTRL, 32'hFFFFFFFC);
    write_register(TAP_INIT, 32'hFFFFFFFF);
    write_register(TARGET, 32'hFFFFFFFF);
    write_register(MU, 32'hFFFFFFFF);
    check_registers("all ones written");
    write_register(MU, 32'd26);
    expect_register(MU, 32'd25, "MU of 26");
    write_register(MU, 32'd25);
    expect_register(MU, 32'd25, "MU of 25");
    write_register(MU, 32'd0);
    expect_register(MU, 32'd0, "MU of 0");
    write_register(TAP_INIT, 32'h02A50155);
    write_register(TARGET, 32'h0005A5C3);
    write_register(CTRL, 32'h00000002);
    check_registers("patterns written");

    // read-only and unlisted addresses ignore writes
    write_register(ID, 32'h12345678);
    write_register(BLOCKS, 32'hFFFFFFFF);
    write_register(TAPS, 32'hFFFFFFFF);
    write_register(SAT_COUNT, 32'hFFFFFFFF);
    write_register(8'h20, 32'hFFFFFFFF);
    write_register(8'h05, 32'hFFFFFFFF);
    expect_register(BLOCKS, 32'h0, "BLOCKS written");
    expect_register(TAPS, TAPS_DEFAULT, "TAPS written");
    expect_register(SAT_COUNT, 32'h0, "SAT_COUNT written");
    expect_register(8'h20, 32'h0, "unlisted written");
    expect_register(8'h05, 32'h0, "unlisted written");
    check_registers("read-only written");

    // frames for other stations, other commands and a station byte with
    // bits 7:5 set pass unchanged and are not acted on
    for (int i = 0; i < 8; i++)
      ring.frame(8'((ring_id + 1 + 4 * i) % 32), 8'h02, CTRL, 32'h00000001, value);
    ring.frame({3'b001, ring_id}, 8'h02, CTRL, 32'h00000001, value);
    ring.frame({3'b000, ring_id}, 8'h82, CTRL, 32'h00000001, value);
    ring.frame({3'b000, ring_id}, 8'h81, CTRL, 32'h00000001, value);
    ring.frame({3'b000, ring_id}, 8'h00, CTRL, 32'h00000001, value);
    ring.frame({3'b000, ring_id}, 8'h03, CTRL, 32'h00000001, value);
    check_registers("frames for others");

    // fragments of every length from 1 to 14 bytes, each a write of CTRL
    for (int length = 1; length <= 14; length++) begin
      if (length == 7)
        continue;
      ring.run[0] = {3'b000, ring_id};
      ring.run[1] = 8'h02;
      ring.run[2] = CTRL;
      for (int i = 3; i < length; i++)
        ring.run[i] = 8'h01;
      ring.fragment(length);
    end
    check_registers("fragments");

    // two frames with one idle cycle between them are both acted on
    ring.run[0] = {3'b000, ring_id};
    ring.run[1] = 8'h02;
    ring.run[2] = MU;
    ring.run[3] = 8'h07;
    ring.run[4] = 8'h00;
    ring.run[5] = 8'h00;
    ring.run[6] = 8'h00;
    ring.run[7] = {3'b000, ring_id};
    ring.run[8] = 8'h02;
    ring.run[9] = TARGET;
    ring.run[10] = 8'h44;
    ring.run[11] = 8'h33;
    ring.run[12] = 8'h02;
    ring.run[13] = 8'h00;
    ring.send_run(14, 7);
    shadow_mu = 32'h7;
    shadow_target = 32'h00023344;
    if ((ring.answer[1] !== 8'h82) || (ring.answer[8] !== 8'h82))
      fail($sformatf("two frames one idle apart: commands left as %02h and %02h", ring.answer[1], ring.answer[8]));
    check_registers("two frames one idle apart");

    // A ring reset asserted in mid-run and released inside a run of 20 valid
    // bytes whose last seven look like a write for this station. The release
    // moves by one byte each time, so for one of them the write is the first
    // thing the station sees out of reset. It has seen no idle before it, so
    // it must not act on it.
    for (int release_byte = 8; release_byte <= 14; release_byte++) begin
      for (int i = 0; i < 13; i++)
        ring.run[i] = 8'($urandom);
      ring.run[13] = {3'b000, ring_id};
      ring.run[14] = 8'h02;
      ring.run[15] = TARGET;
      ring.run[16] = 8'h99;
      ring.run[17] = 8'h09;
      ring.run[18] = 8'h00;
      ring.run[19] = 8'h00;
      fork
        ring.send_run(20);
        begin
          repeat (release_byte - 7) @(negedge ring_clk);
          #(1.3);
          ring_reset(RESET_MIN_NS);
        end
      join
      ring.idle(4);
      check_registers($sformatf("reset in mid-frame, released at byte %0d", release_byte));
    end
    write_register(TARGET, 32'h00012345);
    check_registers("write after the resets in mid-frame");

    // ID after everything
    expect_register(ID, ID_VALUE, "end");
  endtask

  // LATE CONFIGURATION
  // The ring stays in reset while samples stream into the core, so no block
  // can start. The splitter must take exactly 64 words per tile, two slots
  // for each tile, and hold smp_ready low after them. The defaults arrive when
  // the ring reset ends, and the buffered blocks then start on successive
  // cycles. The first pass holds the ring reset 1.5 us after the core reset,
  // the others time the defaults to arrive near 845 cycles after the first
  // sample.
  // The delays for 845 cycles take about 40 ns from the ring reset's release
  // to the set's arrival (two ring cycles of synchronizer, one to send and a
  // few core cycles), and step around that estimate.
  task automatic run_late_config();
    real delays [0:3];
    int slot;

    delays[0] = 1500.0;
    delays[1] = 849.0 * period_ns - 40.0;
    delays[2] = 849.0 * period_ns - 50.0;
    delays[3] = 849.0 * period_ns - 30.0;
    load_case(0, "top_workload");
    load_case(1, "top_boundaries");
    #(120.0);
    for (int pass = 0; pass < 4; pass++) begin
      slot = (pass == 0) ? 0 : 1;
      src_slot = slot;
      src_junk = 1'b0;
      src_next = 0;
      src_limit = slot_words[slot];
      exp_slot = slot;
      exp_junk = 1'b0;
      beat_next = 0;
      accepted = 0;
      #(7.7);
      clear_of_edges();
      core_rst_n = 1'b1;
      #(delays[pass]);
      if ((pass == 0) && (accepted != 2 * BLOCK_WORDS * NUM_TILES))
        fail($sformatf("%0d words taken before any configuration, expected %0d", accepted, 2 * BLOCK_WORDS * NUM_TILES));
      $display("pass %0d: %0d words taken when the ring reset ends at %0.1f ns", pass, accepted, delays[pass]);
      clear_of_edges();
      ring_rst_n = 1'b1;
      drain(slot_words[slot] * 2 + 6000);
      check_final_status(slot, 1'b1);
      clear_of_edges();
      ring_rst_n = 1'b0;
      ring_defaults();
      core_rst_n = 1'b0;
      core_reset_seen = 1'b1;
      #(RESET_MIN_NS);
    end
  endtask

endmodule
