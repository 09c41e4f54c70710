// One M-algorithm detector tile: filter, branch metrics, survivor select, decisions and gradient.
module msd_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_data,
  input  logic        tap_load,
  input  logic [9:0]  tap_h0,
  input  logic [9:0]  tap_h1,
  input  logic [7:0]  cfg_t0,
  input  logic [7:0]  cfg_t1,
  input  logic [2:0]  cfg_bm_shift,
  output logic        dec_valid,
  output logic [1:0]  dec_data,
  output logic        dec_last,
  output logic        grad_valid,
  output logic [25:0] grad_h0,
  output logic [25:0] grad_h1,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // CONTROL
  logic pipeline_clk;
  logic loop_clk;
  logic next_taps_clk;
  logic block_clk;
  logic references_clk;
  logic copy_clk;
  logic accumulator_clk;
  logic       reset;
  logic       sample_first;
  logic       metric_valid;
  logic       metric_first;
  logic [9:0] metric_index;
  logic       pipeline_enable;
  logic       loop_enable;
  logic       next_taps_enable;
  logic       block_enable;
  logic       references_enable;
  logic       copy_enable;
  logic       accumulator_enable;
  logic       decision_busy;
  logic       gradient_busy;
  logic       copy_load;
  logic       accumulate;

  tile_control u_tile_control (
    .clk                (core_clk),
    .pipeline_clk       (pipeline_clk),
    .core_rst_n         (core_rst_n),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .tap_load           (tap_load),
    .decision_busy      (decision_busy),
    .gradient_busy      (gradient_busy),
    .copy_load          (copy_load),
    .accumulate         (accumulate),
    .reset              (reset),
    .sample_first       (sample_first),
    .metric_valid       (metric_valid),
    .metric_first       (metric_first),
    .metric_index       (metric_index),
    .pipeline_enable    (pipeline_enable),
    .loop_enable        (loop_enable),
    .next_taps_enable   (next_taps_enable),
    .block_enable       (block_enable),
    .references_enable  (references_enable),
    .copy_enable        (copy_enable),
    .accumulator_enable (accumulator_enable)
  );

  // CLOCK GATES
  clock_gate u_gate_pipeline (
    .clk         (core_clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_gate_loop (
    .clk         (core_clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  clock_gate u_gate_next_taps (
    .clk         (core_clk),
    .enable      (next_taps_enable),
    .test_enable (scan_en),
    .gated_clk   (next_taps_clk)
  );

  clock_gate u_gate_block (
    .clk         (core_clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  clock_gate u_gate_references (
    .clk         (core_clk),
    .enable      (references_enable),
    .test_enable (scan_en),
    .gated_clk   (references_clk)
  );

  clock_gate u_gate_copy (
    .clk         (core_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  clock_gate u_gate_accumulator (
    .clk         (core_clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // FILTER
  logic [7:0] sample_now;
  logic [7:0] filtered;

  whitening_filter u_whitening_filter (
    .clk           (core_clk),
    .pipeline_clk  (pipeline_clk),
    .next_taps_clk (next_taps_clk),
    .block_clk     (block_clk),
    .smp_data      (smp_data),
    .tap_h0        (tap_h0),
    .tap_h1        (tap_h1),
    .sample_first  (sample_first),
    .sample_now    (sample_now),
    .filtered      (filtered)
  );

  // BRANCH METRICS
  logic [127:0] references;
  logic [127:0] metrics;

  branch_metrics u_branch_metrics (
    .clk            (core_clk),
    .pipeline_clk   (pipeline_clk),
    .block_clk      (block_clk),
    .references_clk (references_clk),
    .cfg_t0         (cfg_t0),
    .cfg_t1         (cfg_t1),
    .cfg_bm_shift   (cfg_bm_shift),
    .filtered       (filtered),
    .references     (references),
    .metrics        (metrics)
  );

  // SURVIVOR SELECT
  logic [1:0] decision;

  survivor_select u_survivor_select (
    .clk         (loop_clk),
    .start       (metric_first),
    .metric_next (metrics),
    .decision    (decision)
  );

  // DECISIONS
  logic       term_first;
  logic [1:0] decision_before;

  decision_output u_decision_output (
    .pipeline_clk    (pipeline_clk),
    .reset           (reset),
    .metric_valid    (metric_valid),
    .metric_index    (metric_index),
    .decision        (decision),
    .copy_load       (copy_load),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .term_first      (term_first),
    .decision_before (decision_before),
    .busy            (decision_busy)
  );

  // GRADIENT
  lms_gradient u_lms_gradient (
    .pipeline_clk    (pipeline_clk),
    .copy_clk        (copy_clk),
    .accumulator_clk (accumulator_clk),
    .reset           (reset),
    .sample_now      (sample_now),
    .filtered        (filtered),
    .references      (references),
    .term_valid      (dec_valid),
    .term_first      (term_first),
    .term_last       (dec_last),
    .decision        (dec_data),
    .decision_before (decision_before),
    .grad_valid      (grad_valid),
    .grad_h0         (grad_h0),
    .grad_h1         (grad_h1),
    .accumulate      (accumulate),
    .busy            (gradient_busy)
  );

  // SCAN
  // The chain is stitched after placement, so the output stays low here.
  assign scan_out = 1'b0;

endmodule
