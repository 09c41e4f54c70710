// Reference levels and the sixteen branch metrics of each filtered sample.
module branch_metrics (
  input  logic              clk,
  input  logic              pipeline_clk,
  input  logic              block_clk,
  input  logic              references_clk,
  input  logic signed [7:0] cfg_t0,
  input  logic signed [7:0] cfg_t1,
  input  logic        [2:0] cfg_bm_shift,
  input  logic signed [7:0] filtered,
  output logic      [127:0] references,   // ref(p, a) at bits 32p + 8a
  output logic      [127:0] metrics       // BM(p, a) at bits 32p + 8a
);

  // INPUT REGISTERS
  logic signed [7:0] target_main_in;
  logic signed [7:0] target_post_in;
  logic        [2:0] shift_in;

  always_ff @(posedge clk) begin
    target_main_in <= cfg_t0;
    target_post_in <= cfg_t1;
    shift_in <= cfg_bm_shift;
  end

  // BLOCK REGISTERS
  logic signed [7:0] target_main;
  logic signed [7:0] target_post;
  logic        [2:0] block_shift;

  always_ff @(posedge block_clk) begin
    target_main <= target_main_in;
    target_post <= target_post_in;
    block_shift <= shift_in;
  end

  // REFERENCES
  // ref(p, a) = sat8(t0*L(a) + t1*L(p)) with L(a) = 2a - 3.
  logic signed [9:0] main_wide;
  logic signed [9:0] post_wide;
  logic signed [9:0] main_level [4];
  logic signed [9:0] post_level [4];
  logic      [127:0] reference_table;

  assign main_wide = {{2{target_main[7]}}, target_main};
  assign post_wide = {{2{target_post[7]}}, target_post};

  assign main_level[0] = -main_wide - (main_wide <<< 1);
  assign main_level[1] = -main_wide;
  assign main_level[2] = main_wide;
  assign main_level[3] = main_wide + (main_wide <<< 1);
  assign post_level[0] = -post_wide - (post_wide <<< 1);
  assign post_level[1] = -post_wide;
  assign post_level[2] = post_wide;
  assign post_level[3] = post_wide + (post_wide <<< 1);

  for (genvar p = 0; p < 4; p++) begin : gen_previous
    for (genvar a = 0; a < 4; a++) begin : gen_current
      logic signed [10:0] level;

      assign level = main_level[a] + post_level[p];
      assign reference_table[32*p + 8*a +: 8] = (level > 11'sd127) ? 8'h7f : (level < -11'sd128) ? 8'h80 : level[7:0];
    end
  end

  logic [2:0] reference_shift;

  always_ff @(posedge references_clk) begin
    references <= reference_table;
    reference_shift <= block_shift;
  end

  // DIFFERENCES
  logic [127:0] magnitude;
  logic   [2:0] magnitude_shift;

  for (genvar k = 0; k < 16; k++) begin : gen_difference
    logic signed [7:0] reference;
    logic signed [8:0] difference;

    assign reference = references[8*k +: 8];
    assign difference = filtered - reference;

    always_ff @(posedge pipeline_clk) begin
      magnitude[8*k +: 8] <= difference[8] ? 8'(-difference) : difference[7:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    magnitude_shift <= reference_shift;
  end

  // SQUARES
  // The square is scaled to (2 x^2) >> shift, so that rounding half up is an
  // increment of the upper eight of its low nine bits.
  for (genvar k = 0; k < 16; k++) begin : gen_square
    logic [15:0] square;
    logic [16:0] scaled;

    assign square = magnitude[8*k +: 8] * magnitude[8*k +: 8];
    assign scaled = {square, 1'b0} >> magnitude_shift;

    always_ff @(posedge pipeline_clk) begin
      if ((|scaled[16:9]) || (&scaled[8:0])) begin
        metrics[8*k +: 8] <= 8'hff;
      end else begin
        metrics[8*k +: 8] <= scaled[8:1] + {7'd0, scaled[0]};
      end
    end
  end

endmodule
