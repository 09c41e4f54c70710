diff -ruN a/tb/msd_top_tb.sv b/tb/msd_top_tb.sv
--- a/tb/msd_top_tb.sv
+++ b/tb/msd_top_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] TAPS = 8'h18;
   localparam logic [7:0] SAT_COUNT = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D534402;
+  localparam logic [31:0] ID_VALUE = 32'h4D534403;
   localparam logic [31:0] CTRL_DEFAULT = 32'h00000001;
   localparam logic [31:0] TAP_INIT_DEFAULT = 32'h00000100;
   localparam logic [31:0] TARGET_DEFAULT = 32'h00020820;
@@ -736,6 +736,7 @@
       "reset_phase":   run_reset_phase();
       "ring":          run_ring();
       "late_config":   run_late_config();
+      "freeze_clear":  run_freeze_clear();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1338,4 +1339,182 @@
     end
   endtask
 
+  // LMS FREEZE AND SAT_COUNT
+  // The words of top_tap_clip are sent over and over, so that h0 stays at its
+  // limit and every later unfrozen update clips. Decisions are compared for
+  // the first pass only, since the taps leave the case's after it.
+  localparam int FREEZE_READ_GAP = 14;  // ring cycles from the CTRL write's last byte
+  localparam int DRIVER_GAP = 6;  // the shortest gap the ring driver leaves
+  localparam int HANDSHAKE_CYCLES = 24;  // ring cycles that see an earlier write's handshake out
+  localparam int IN_FLIGHT = 2 * NUM_TILES;  // a block in each tile and a gradient in its holding register
+  localparam int SWEEP_TRIALS = 6;
+
+  // Ring cycles are counted at rising edges of ring_clk. A byte enters at the
+  // edge that samples it.
+  int ring_edges = 0;
+  int run_first_edge = 0;  // first byte of the last run of valid bytes
+  int run_last_edge = 0;  // and its last byte
+  bit run_open = 1'b0;
+
+  always @(posedge ring_clk) begin
+    if (ring_in_valid === 1'b1) begin
+      if (!run_open)
+        run_first_edge = ring_edges;
+      run_last_edge = ring_edges;
+    end
+    run_open = (ring_in_valid === 1'b1);
+    ring_edges++;
+  end
+
+  // The monitor leaves the case at a rising edge once every beat of it has
+  // been compared, so no beat of the next pass is judged against it.
+  task automatic repeat_case_words(input int slot);
+    forever begin
+      @(posedge core_clk);
+      if (beat_next >= slot_beats[slot])
+        exp_junk = 1'b1;
+      if (src_next >= slot_words[slot])
+        src_next = 0;
+    end
+  endtask
+
+  task automatic wait_sat_count(output logic [31:0] value, input real timeout_ns);
+    realtime give_up;
+
+    give_up = $realtime + timeout_ns;
+    read_register(SAT_COUNT, value);
+    while ((value == 32'h0) && ($realtime < give_up))
+      read_register(SAT_COUNT, value);
+    if (value == 32'h0)
+      fail($sformatf("SAT_COUNT still 0 after %0.0f ns of clipping updates", timeout_ns));
+  endtask
+
+  // Writes CTRL, then reads SAT_COUNT with the read's first byte gap ring
+  // cycles after the write's last byte.
+  task automatic write_then_read(input logic [31:0] ctrl, input int gap, output logic [31:0] value);
+    int write_end;
+    int seen;
+
+    write_register(CTRL, ctrl);
+    write_end = run_last_edge;
+    ring.idle(gap - DRIVER_GAP);
+    read_register(SAT_COUNT, value);
+    seen = run_first_edge - write_end;
+    if (seen != gap)
+      fail($sformatf("SAT_COUNT read %0d ring cycles after the CTRL write, meant %0d", seen, gap));
+  endtask
+
+  // After a freeze held past every block in flight, only blocks started after
+  // the clear can add to the count.
+  task automatic check_count_resumes(input logic [31:0] ctrl);
+    logic [31:0] value;
+    logic [31:0] last;
+    int started_at;
+    int started;
+    int cfg_block;
+    int polls;
+    int zero_polls;
+    realtime give_up;
+
+    read_blocks(started_at, cfg_block);
+    write_register(CTRL, ctrl);
+    last = 32'h0;
+    polls = 0;
+    zero_polls = 0;
+    give_up = $realtime + 10000.0;
+    do begin
+      read_register(SAT_COUNT, value);
+      read_blocks(started, cfg_block);
+      if (value < last)
+        fail($sformatf("SAT_COUNT fell from %0d to %0d after the clear", last, value));
+      if (value > 32'(started - started_at))
+        fail($sformatf("SAT_COUNT %0d after the clear, with %0d blocks started since", value, started - started_at));
+      last = value;
+      polls++;
+      if (value == 32'h0)
+        zero_polls++;
+    end while (((value == 32'h0) || (polls < 8)) && ($realtime < give_up));
+    if (value == 32'h0)
+      fail("SAT_COUNT stays 0 after the clear");
+    $display("freeze_clear: after the clear SAT_COUNT reads 0 %0d times, then %0d with %0d blocks started since",
+             zero_polls, value, started - started_at);
+  endtask
+
+  task automatic run_freeze_clear();
+    logic [31:0] ctrl_run;
+    logic [31:0] ctrl_frozen;
+    logic [31:0] value;
+    int zeros [DRIVER_GAP:FREEZE_READ_GAP];
+    int smallest;
+    int started_at;
+    int started;
+    int cfg_block;
+    int reads;
+    realtime give_up;
+
+    load_case(0, "top_tap_clip");
+    ctrl_run = segment_ctrl(segment(0, 0));
+    ctrl_frozen = ctrl_run | 32'h2;
+    if ((slot_segments[0] != 1) || ctrl_run[1] || (block_sat(0, slot_blocks[0] - 1) == 16'h0))
+      fail($sformatf("case %s: the run needs one unfrozen segment that clips", slot_name[0]));
+    start(0, slot_words[0]);
+    fork
+      repeat_case_words(0);
+    join_none
+
+    // freeze at the bound, held while the blocks in flight land
+    wait_beats(slot_beats[0], 20000);
+    wait_sat_count(value, 10000.0);
+    $display("freeze_clear: SAT_COUNT %0d before the freeze", value);
+    ring.idle(HANDSHAKE_CYCLES);
+    read_blocks(started_at, cfg_block);
+    write_then_read(ctrl_frozen, FREEZE_READ_GAP, value);
+    if (value !== 32'h0)
+      fail($sformatf("SAT_COUNT reads %08h %0d ring cycles after the freeze", value, FREEZE_READ_GAP));
+    started = started_at;
+    reads = 0;
+    give_up = $realtime + 20000.0;
+    while ((started < started_at + IN_FLIGHT + 8) && ($realtime < give_up)) begin
+      read_register(SAT_COUNT, value);
+      reads++;
+      if (value !== 32'h0)
+        fail($sformatf("SAT_COUNT reads %08h under the freeze", value));
+      read_blocks(started, cfg_block);
+    end
+    if (started < started_at + IN_FLIGHT + 8)
+      fail($sformatf("%0d blocks started under the freeze", started - started_at));
+    $display("freeze_clear: %0d reads under the freeze while %0d blocks started", reads, started - started_at);
+    check_count_resumes(ctrl_run);
+
+    // sweep of the read gap, each freeze from a count above 0
+    for (int gap = DRIVER_GAP; gap <= FREEZE_READ_GAP; gap++) begin
+      zeros[gap] = 0;
+      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+        ring.idle(HANDSHAKE_CYCLES);
+        wait_sat_count(value, 10000.0);
+        write_then_read(ctrl_frozen, gap, value);
+        if (value == 32'h0)
+          zeros[gap]++;
+        else if (gap >= FREEZE_READ_GAP)
+          fail($sformatf("SAT_COUNT reads %08h %0d ring cycles after the freeze", value, gap));
+        write_register(CTRL, ctrl_run);
+      end
+    end
+    smallest = 0;
+    for (int gap = FREEZE_READ_GAP; gap >= DRIVER_GAP; gap--)
+      if (zeros[gap] > 0)
+        smallest = gap;
+    for (int gap = DRIVER_GAP; gap <= FREEZE_READ_GAP; gap++)
+      $display("freeze_clear: read gap %0d ring cycles: %0d of %0d reads gave 0", gap, zeros[gap], SWEEP_TRIALS);
+    if (smallest == 0)
+      $display("freeze_clear: no read of 0 at any gap (bound %0d)", FREEZE_READ_GAP);
+    else
+      $display("freeze_clear: smallest gap with a read of 0: %0d ring cycles (bound %0d)", smallest, FREEZE_READ_GAP);
+
+    // count again after the last clear
+    ring.idle(HANDSHAKE_CYCLES);
+    wait_sat_count(value, 10000.0);
+    check_registers("after the freezes");
+  endtask
+
 endmodule
