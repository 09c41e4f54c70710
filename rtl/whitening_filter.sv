// Two-tap noise-whitening filter with the block's taps.
module whitening_filter (
  input  logic       clk,
  input  logic       pipeline_clk,
  input  logic       next_taps_clk,
  input  logic       block_clk,
  input  logic signed [7:0] smp_data,
  input  logic signed [9:0] tap_h0,
  input  logic signed [9:0] tap_h1,
  input  logic              sample_first,  // the input register holds sample 0
  output logic signed [7:0] sample_now,    // y[n] at the filter input
  output logic signed [7:0] filtered       // z[n]
);

  // INPUT REGISTERS
  logic signed [7:0] sample_in;
  logic signed [9:0] tap_h0_in;
  logic signed [9:0] tap_h1_in;

  always_ff @(posedge clk) begin
    sample_in <= smp_data;
    tap_h0_in <= tap_h0;
    tap_h1_in <= tap_h1;
  end

  // TAPS
  logic signed [9:0] next_h0;
  logic signed [9:0] next_h1;
  logic signed [9:0] active_h0;
  logic signed [9:0] active_h1;

  always_ff @(posedge next_taps_clk) begin
    next_h0 <= tap_h0_in;
    next_h1 <= tap_h1_in;
  end

  always_ff @(posedge block_clk) begin
    active_h0 <= next_h0;
    active_h1 <= next_h1;
  end

  // SAMPLE PAIR
  // y[-1] is taken as 0 at sample 0, so nothing of the previous block leaks in.
  logic signed [7:0] sample_before;

  always_ff @(posedge pipeline_clk) begin
    sample_now <= sample_in;
    sample_before <= sample_first ? 8'sd0 : sample_now;
  end

  // PRODUCTS
  logic signed [18:0] product_sum;
  logic signed [10:0] scaled;

  assign product_sum = active_h0 * sample_now + active_h1 * sample_before + 19'sd128;

  always_ff @(posedge pipeline_clk) begin
    scaled <= product_sum[18:8];
  end

  // SATURATION
  always_ff @(posedge pipeline_clk) begin
    if (scaled > 11'sd127) begin
      filtered <= 8'h7f;
    end else if (scaled < -11'sd128) begin
      filtered <= 8'h80;
    end else begin
      filtered <= scaled[7:0];
    end
  end

endmodule
